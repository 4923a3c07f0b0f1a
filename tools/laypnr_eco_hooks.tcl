# laypnr hooks for the functional ECO steps

source [file join [file dirname [file normalize [info script]]] laypnr_hooks.tcl]

# Pad only the ends that miss the margin. Without -hold_missed_only the
# repair also keeps slack in hand at ends that meet it, and on the routed
# release that added over a thousand buffers across the unchanged logic.
proc pnr_repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}
