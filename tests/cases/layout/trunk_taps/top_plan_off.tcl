# Plan of partition 4's tap 50 ps later at SS than built
dict set trunk_plan rail4 SS [expr {[dict get $trunk_plan rail4 SS] + 50}]
