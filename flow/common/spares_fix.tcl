# Spare cells fixed in place after the first detailed placement
# The spares are inserted after global placement, on sites that no legalizer has seen; detailed placement
# legalizes them with the rest. From then on they are fixed (FIRM in the database, FIXED in DEF), so that no
# later legalization (the clock tree's, timing repair's or the post-route ECO's) moves a cell that a
# metal-only change counts on. Each later stage's report lists their places and connections
# (flow/common/report_stage.tcl), and scripts/spare_stages.py holds every stage to the first.

set fixed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_g* [$inst getName]]} continue
  if {[$inst getPlacementStatus] ni {PLACED FIRM FIXED LOCKED}} {
    error "spares_fix: [$inst getName] has no legal place ([$inst getPlacementStatus])"
  }
  $inst setPlacementStatus FIRM
  incr fixed
}
if {$fixed == 0} { error "spares_fix: no spare cell found" }
puts "spares fixed: $fixed cells after detailed placement"
