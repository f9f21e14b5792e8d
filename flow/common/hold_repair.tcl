# Hold repair, with the kit's hold buffers where the level frees them
#
# The platform's list of barred cells takes every cell named *xp*, and with them the kit's hold buffers
# HB1xp67 to HB4xp67, so that hold repair strings BUFx2 and BUFx4 of some 15 ps each at FF where one hold
# buffer gives 13 to 40 ps at less area and power. A level that lists them in HOLD_CELLS has them freed
# for the hold repair alone: setup is repaired first, then hold, which may size cells only where setup
# keeps its slack, and the cells are barred again after it. Their weak drive would slow the logic in
# any other step. At SS they take about three times their FF delay where a BUFx2 takes two, so a path
# padded for hold at FF loses more setup slack at SS: a level whose padded paths have little setup to
# spare leaves them barred.

set ::hold_cells [expr {[info exists ::env(HOLD_CELLS)] ? $::env(HOLD_CELLS) : {}}]

proc repair_setup_then_hold {} {
  repair_timing_helper -setup
  if {[llength $::hold_cells] > 0} {
    unset_dont_use $::hold_cells
  }
  repair_timing_helper -hold
  if {[llength $::hold_cells] > 0} {
    set_dont_use $::hold_cells
  }
}
