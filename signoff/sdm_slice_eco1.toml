include = ["signoff/sdm_slice.limits.toml", "signoff/sdm_slice.common.toml", "signoff/modes.toml", "signoff/strip.toml",
  "signoff/llr_enable.toml"]
name = "sdm_slice_eco1"
design = "eco/llr_enable/design.json"

# the layout of ECO 1, patched into the routed database of release 1.0
[vars]
layout = "build/eco1/layout"
stage = "eco"

[files]
synth = "build/eco1/synth/sdm_slice.synth.v"
def = "$layout/$stage.def"
gds = "$layout/$stage.gds"

[frozen]
start = "build/layout/eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "functional ECO on the routed database of release 1.0"
except = [
  # the four LLR enable registers are new flops, each a new sink on the leaf clock net of a register beside it
  "u_config.u_apb_regs.committed_llr_enable$_DFFE_PP_",
  "u_config.u_apb_regs.staging_llr_enable$_DFFE_PP_",
  "u_config.u_core_config.llr_enable$_DFF_P_",
  "u_config.u_core_config.pending_llr_enable$_DFF_P_",
  # the old read multiplexer of prdata[0] to prdata[2], left without a load once the new cones drive their D
  "u_config.u_apb_regs._1839_", "u_config.u_apb_regs._1842_", "u_config.u_apb_regs._1846_",
  "u_config.u_apb_regs._1847_", "u_config.u_apb_regs._1850_", "u_config.u_apb_regs._1851_",
  "u_config.u_apb_regs._1854_", "u_config.u_apb_regs._1860_", "u_config.u_apb_regs._1861_",
  "u_config.u_apb_regs._1862_", "u_config.u_apb_regs._1863_", "u_config.u_apb_regs._1865_",
  "u_config.u_apb_regs._1872_", "u_config.u_apb_regs._1873_", "u_config.u_apb_regs._1874_",
  "u_config.u_apb_regs._1879_", "u_config.u_apb_regs._1880_", "u_config.u_apb_regs._1885_",
  "u_config.u_apb_regs._1886_", "u_config.u_apb_regs._1887_", "u_config.u_apb_regs._1888_",
  "u_config.u_apb_regs._1889_", "u_config.u_apb_regs._1890_", "u_config.u_apb_regs._1897_",
  "u_config.u_apb_regs._1898_", "u_config.u_apb_regs._1899_", "u_config.u_apb_regs._1904_",
  "u_config.u_apb_regs._1905_", "u_config.u_apb_regs._1906_", "u_config.u_apb_regs._1908_",
  "u_config.u_apb_regs._1911_", "u_config.u_apb_regs._1912_", "u_config.u_apb_regs._1913_"
]

# the ECO's own targets, from the plan of the two netlists (190 cells in the copied cones, 33 gates freed)
# copy and repair: at most one repair buffer for each copied cell
[[goal]]
figure = "cells_added"
max = 380

# the freed gates, and at most one buffer or hold cell on each changed register's old path
[[goal]]
figure = "cells_removed"
max = 41

# every start cell is held while the new cells are placed
[[goal]]
figure = "cells_moved"
max = 0

# an added cell touches at most four nets
[[goal]]
figure = "nets_rerouted"
max = 1520
