# Each tile pair has its own issue valid register beside it. Left alone, the
# four equal registers merge into one that would drive both arms.
setattr -set keep 1 {jg_distribute/w:*pair_valid} %ci1 {jg_distribute/t:$*dff*} %i

# The black-boxed tile keeps its generate indices as parameters, which the
# netlist readers downstream refuse.
set tile_cells [tee -q -s result.string dump t:jg_tile]
foreach {- name} [regexp -all -inline {parameter \\(\S+)} $tile_cells] {
  setparam -unset $name t:jg_tile
}
