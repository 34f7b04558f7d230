# SRAM clock lead windows

# Give each macro's clock lead over the mean clk register arrival, in ns on extracted wires, as
# the least and greatest at the slow corner and then at the fast corner. The specification
# derives each window from the macro's read and input slack at the grade's period.
namespace eval ::varde {
  variable sram_leads {
    u_eq0.u_macro                  {0.25 0.42 0.10 1.50}
    u_eq1.u_macro                  {0.25 1.02 0.10 1.50}
    u_linebuf.u_bank_even.u_macro  {0.25 1.20 0.10 1.50}
    u_linebuf.u_bank_odd.u_macro   {0.30 1.20 0.10 1.50}
    u_st0.u_macro                  {0.50 0.76 0.10 1.50}
    u_st1.u_macro                  {0.25 0.86 0.10 1.50}
    u_ratio_a0.u_macro             {0.57 1.20 0.10 1.50}
    u_ratio_a1.u_macro             {0.25 1.20 0.10 1.50}
    u_ratio_b0.u_macro             {0.73 1.20 0.10 1.50}
    u_ratio_b1.u_macro             {0.25 1.20 0.10 1.50}
  }
}

# Look up a macro's window
proc ::varde::lead_window {name corner} {
  variable sram_leads
  if {![dict exists $sram_leads $name]} { error "varde: no lead window for $name" }
  lassign [dict get $sram_leads $name] slow_low slow_high fast_low fast_high
  if {$corner eq "slow"} { return [list $slow_low $slow_high] }
  if {$corner eq "fast"} { return [list $fast_low $fast_high] }
  error "varde: no lead window at corner $corner"
}

# Aim at the middle of the slow window
proc ::varde::lead_aim {name} {
  lassign [lead_window $name slow] low high
  return [expr {($low + $high) / 2.0}]
}
