# Func constraints with a clock-path slew limit that no tree meets

source constraints/varde_hlr_func.sdc
# A 10 ps clock-path limit: every pin of the trees must fail against it.
set_max_transition -clock_path 0.01 [all_clocks]
