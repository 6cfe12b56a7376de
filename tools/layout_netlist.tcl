foreach lef $::env(EQ_LEFS) {
  read_lef $lef
}
read_def $::env(EQ_LAYOUT)

# taps, fill and decaps carry no logic
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(EQ_OUT)
