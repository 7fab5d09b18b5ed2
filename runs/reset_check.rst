Four-state reset check
======================

``scripts/reset_check.py`` elaborates the RTL with Yosys into plain Verilog,
since Icarus reads none of its SystemVerilog forms, and simulates it in
Icarus from a start in which every register is unknown. Both resets are held
for their minimum length of 8 ``clk`` cycles with ``cfg_phase`` toggling,
then released for 24 cycles, and every control output is checked in each of
them. The sums, responses and read data are left out, as their valid bits
qualify them.

The first run failed on the design as it stood::

    RESET CHECK FAULT cycle 8: a_ready=0 w_ready=0 r_valid=0 r_last=x ...
    RESET CHECK FAIL: 24 cycles with an unknown control output

``r_last`` came straight from the collector's beat register, which was not
reset. The last-beat marks of the three beat places now take the core
reset, and the check passes::

    RESET CHECK PASS: no control output unknown in 24 cycles after the minimum reset

To see it fail on a known fault, ``tests/faults/irq_reset_dropped.patch``
removes the reset of the interrupt register; on that copy the run reports
``irq=x`` for four cycles after release and fails. The same patch stands as
a fault in ``signoff/jacamar_gemm.toml``.

The check uses a four-state model of the kit's clock gate written here
(``tb/cells``), because the kit's own model needs its timing checks to
drive its delayed inputs. Not covered: the tile's outputs inside the top,
and a reset of one domain alone.
