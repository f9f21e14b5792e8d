# Hold repair with the kit's hold buffers
#
# The platform's list of barred cells takes every cell named *xp*, and with them the kit's hold buffers
# HB1xp67 to HB4xp67, so that hold repair strings BUFx2 and BUFx4 of some 15 ps each where one hold
# buffer gives 20 to 40 ps at a third of the area and power. They stay barred for every other step, since
# their weak drive would slow the logic, and are freed for the hold repair alone: setup is repaired
# first, then hold, which may size cells only where setup keeps its slack.

set ::hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

proc repair_setup_then_hold {} {
  repair_timing_helper -setup
  unset_dont_use $::hold_cells
  repair_timing_helper -hold
  set_dont_use $::hold_cells
}
