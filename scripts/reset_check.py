import argparse
import json
import os
import pathlib
import subprocess
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY = [
    f"{FLOW_HOME}/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
    f"{FLOW_HOME}/platforms/asap7/lib/NLDM/fakeram7_256x256.lib",
    f"{FLOW_HOME}/platforms/asap7/lib/NLDM/fakeram7_64x256.lib",
]


def run(command, log):
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(f"RESET CHECK FAIL: {command[0]} exited with {result.returncode}, see {log}")
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".", help="checkout whose RTL is checked")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    root = pathlib.Path(arguments.root).resolve()
    out = pathlib.Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    # ELABORATION
    # Icarus reads none of the RTL's SystemVerilog forms, so Yosys elaborates
    # it to plain Verilog; the kit cells and macros stay black boxes.
    design = json.loads((root / "designs/jacamar_gemm.json").read_text())
    sources = " ".join(str(root / name) for name in design["files"])
    script = "\n".join([f"read_liberty -lib {path}" for path in LIBERTY] + [
        f"read_slang --top jacamar_gemm {sources}",
        "hierarchy -check -top jacamar_gemm",
        "proc",
        "bwmuxmap",
        "opt_clean",
        f"write_verilog -noattr {out / 'design.v'}",
    ])
    (out / "elaborate.ys").write_text(script + "\n")
    run(["yosys", "-q", "-s", str(out / "elaborate.ys")], out / "elaborate.log")

    # SIMULATION
    models = [root / "tb/macros/fakeram7_256x256.sv", root / "tb/macros/fakeram7_64x256.sv",
              root / "tb/cells/ICGx1_ASAP7_75t_R.v"]
    run(["iverilog", "-g2012", "-o", str(out / "sim"), "-s", "reset_check_tb",
         str(out / "design.v"), *map(str, models), str(root / "tests/reset_check_tb.v")], out / "compile.log")
    run(["vvp", "-n", str(out / "sim")], out / "sim.log")

    text = (out / "sim.log").read_text()
    for line in text.splitlines():
        if line.startswith("RESET CHECK"):
            print(line)
    passed = "RESET CHECK PASS" in text and "FAULT" not in text
    if not passed and "RESET CHECK" not in text:
        print(f"RESET CHECK FAIL: the simulation printed no verdict, see {out / 'sim.log'}")
    return 0 if passed else 1


sys.exit(main())
