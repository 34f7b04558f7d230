# Varde-HLR speed grade

# Set the func core clock period in ns. The func and flow constraints, the crossing and reset
# bounds, the synthesis clock and design.json (make design-json) all take it from here.
set hlr_grade_period 8.0
