# laypnr's own options for the layout stages from the clock tree on. The
# stage scripts call these procs; flow/load_corners.tcl holds the plain
# OpenROAD versions, which this file replaces when PNR_HOOKS names it.

# Clock tree: laypnr bounds skew and register-pin slew itself, and may pick
# inverters unless told not to. Without -max_skew it spends skew on timing.
proc clock_tree_options {skew slew} {
  list -max_skew $skew -max_slew $slew -no_inverters
}
