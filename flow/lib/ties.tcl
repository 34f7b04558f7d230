# Tie sharing

source [file join [file dirname [info script]] varde.tcl]

# Merge nearby tie cells
proc ::varde::share_ties {loads distance} {
  set block [block]
  set step [to_dbu $distance]
  set removed 0
  set kept 0
  foreach master {sg13g2_tiehi sg13g2_tielo} {
    # Bucket the ties by place
    set buckets {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master} continue
      set net [[lindex [lmap it [$inst getITerms] {expr {[$it isOutputSignal] ? $it : [continue]}}] 0] getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]]} continue
      lassign [$inst getLocation] x y
      dict lappend buckets "[expr {$x / $step}],[expr {$y / $step}]" [list $inst $net]
    }

    # Move loads onto shared ties
    dict for {key ties} $buckets {
      set keeper ""
      set count 0
      foreach tie $ties {
        lassign $tie inst net
        set pins [lmap it [$net getITerms] {expr {[$it isOutputSignal] ? [continue] : $it}}]
        if {$keeper eq "" || $count + [llength $pins] > $loads} {
          set keeper $net
          set count [llength $pins]
          incr kept
          continue
        }
        foreach pin $pins {
          $pin disconnect
          $pin connect $keeper
        }
        incr count [llength $pins]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
      }
    }
  }
  utl::info FLW 9105 "varde ties: $removed tie cells merged away, $kept left, at most $loads pins within $distance um a tie"
  return $removed
}
