# Placement regions

source $::env(TOP_FLOORPLAN)/floorplan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect the east strip's registers by name
set members {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  foreach pattern $::top_floorplan(east_strip_cells) {
    if {[string match $pattern [$inst getName]]} {
      dict set members [$inst getName] $inst
      break
    }
  }
}
if {![dict size $members]} {
  utl::error FLW 971 "No register matches the east strip's names."
}
set registers [dict size $members]

# Add the logic that only feeds them
# The skid buffer's multiplexers sit between registers of the strip. A gate
# joins when every load of its output is already a member, so the walk stops
# at logic shared with the top logic.
set grown 1
while {$grown} {
  set grown 0
  dict for {name inst} $members {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set gate [$driver getInst]
        set master [$gate getMaster]
        if {[dict exists $members [$gate getName]] || [$master isSequential] || [$master isBlock]} continue
        set inside 1
        foreach output [$gate getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          if {[llength [[$output getNet] getBTerms]]} { set inside 0 }
          foreach load [[$output getNet] getITerms] {
            if {$load ne $output && ![dict exists $members [[$load getInst] getName]]} { set inside 0 }
          }
        }
        if {$inside} {
          dict set members [$gate getName] $gate
          set grown 1
        }
      }
    }
  }
}

# Fence the east strip
# The fence stops short of the L2 pins. The port buffers and the repeaters in
# front of them join no group, so they need rows of their own beside the pins.
lassign $::top_floorplan(east_strip) x0 y0 x1 y1
set region [odb::dbRegion_create $block east_strip]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
  [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
set group [odb::dbGroup_create $region east_strip]
dict for {name inst} $members {
  $group addInst $inst
}
puts "top_regions: east strip holds $registers registers and [expr {[dict size $members] - $registers}] gates"

# Keep logic out of the channels
# The channels carry the bank buses and the L2 route. Left open, global
# placement fills them with the top's registers, and the routes then overflow
# at bank 2's pins. Soft blockages keep the placer out and still take
# repeaters and legalized cells.
foreach name {channel_bank1 channel_notch channel_banks23 gap_bank2} {
  lassign $::top_floorplan($name) x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}
puts "top_regions: soft blockages over 4 channels"

