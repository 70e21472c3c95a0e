set corner $::env(HANDOFF_CORNER)
set facts $::env(HANDOFF_FACTS)

# The comparison is scripts/model_check.tcl, run here on the hand-off's netlist, libraries and model. The
# sign-off run's effective SDC lies beside its facts, and its SPEF two folders up.
set timing [file dirname $facts]
set run [file dirname [file dirname [file dirname $timing]]]
set work [file rootname $::env(HANDOFF_ROWS)]
file mkdir $work
array set ::env [list CHECK_CORNER $corner CHECK_WORK $work CHECK_LIBS $::env(HANDOFF_LIBS) \
  CHECK_NETLIST $::env(HANDOFF_NETLIST) CHECK_SPEF $run/parasitics/$corner.spef CHECK_SDC $timing/effective.sdc \
  CHECK_MODEL $::env(HANDOFF_MODEL_LIB) CHECK_BOUND 5.0 CHECK_ROWS $::env(HANDOFF_ROWS)]
foreach file [list $facts $::env(CHECK_SPEF) $::env(CHECK_SDC)] {
  if {![file exists $file]} {
    error "missing $file"
  }
}
puts "tolerance $::env(CHECK_BOUND) ps of optimism (model slack less sign-off slack) at every port, pessimism reported"

# SIGN-OFF SIDE
# A session of its own, because the tile netlist and its model both define rtf_tile.
set ::env(CHECK_SIDE) signoff
exec sta -no_splash -no_init -threads 1 -exit scripts/model_check.tcl >@ stdout 2>@ stderr

# That session must read the sign-off's own worst slacks.
proc worst {file scale} {
  set found {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "worst"} {
      dict set found [lindex $fields 1] [expr {[lindex $fields 2] * $scale}]
    }
  }
  close $channel
  return $found
}
set here [worst $work/signoff.tsv 1.0]
set there [worst $facts 1000.0]
foreach side {max min} {
  if {![dict exists $here $side] || ![dict exists $there $side] ||
      abs([dict get $here $side] - [dict get $there $side]) > 0.05} {
    puts "FAIL the tile is not timed as the sign-off timed it: worst $side slack\
      [expr {[dict exists $here $side] ? [dict get $here $side] : "missing"}] ps here,\
      [expr {[dict exists $there $side] ? [dict get $there $side] : "missing"}] ps in $facts"
    exit 1
  }
}

# MODEL SIDE
set ::env(CHECK_SIDE) model
source scripts/model_check.tcl
