# Options of laypnr's repair_timing for the release 1.2 hooks

# Hold repair pads only the ends that miss its margin. Without the option
# laypnr also keeps slack in hand at ends that meet it, which took 1,482
# buffers for 21 ends that missed on the global routes of a trial.
set ::qpx_hold_repair_options {-hold_missed_only}

# Power recovery on a routed block moves no cells, so that only the resized
# cells need new wires.
set ::qpx_recover_options {-skip_cell_moves}
