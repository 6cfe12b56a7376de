foreach lef $::env(DROP_LEFS) {
  read_lef $lef
}
read_def $::env(DROP_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dir $::env(DROP_DIR)
set grid $::env(DROP_GRID_DIR)

# the solver takes the database's resistances, whatever set_layer_rc said, and the DEF brings none
dict for {name ohms} $::env(DROP_RESISTANCE) {
  [$tech findLayer $name] setResistance $ohms
}

set_pdnsim_net_voltage -net VDD -voltage $::env(DROP_SUPPLY)
set_pdnsim_net_voltage -net VSS -voltage 0

foreach activity {whole window} {
  # every instance of the table, idle ones too, so that no power of the last activity stays behind
  set table [open [file join $dir power_$activity.txt]]
  set count 0
  while {[gets $table line] >= 0} {
    if {![regexp {^(\S+) (\S+)$} $line -> name watts]} {
      error "power_$activity.txt: unreadable line '$line'"
    }
    if {[$block findInst $name] eq "NULL"} {
      error "power_$activity.txt: no instance $name in $::env(DROP_DEF)"
    }
    set_pdnsim_inst_power -inst $name -power $watts
    incr count
  }
  close $table
  puts "drop: $count instance powers of the $activity run"

  foreach phase $::env(DROP_PHASES) {
    file mkdir [file join $grid $phase]
    foreach rail {VDD VSS} {
      analyze_power_grid -net $rail -vsrc [file join $dir feed $phase $rail.vsrc] \
        -voltage_file [file join $grid $phase $activity.$rail.csv]
    }
  }
}
