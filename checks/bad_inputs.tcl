# Broken copies of the databases, on which the checks must fail: cells
# swapped to SLVT, a bucket macro taken out of a floorplan, a bank moved
set kind $::env(CHECK_BAD)
set source $::env(CHECK_BAD_SOURCE)
set target $::env(CHECK_BAD_TARGET)
file mkdir [file dirname $target]
read_db $source
set block [ord::get_db_block]

switch $kind {
  slvt {
    # SLVT twins for 40% of the logic cells
    set masters {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] { dict set masters [$master getName] $master }
    }
    set cells {}
    set slvt 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {[[$inst getMaster] getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
      lappend cells $inst
      if {[string match *_SL $name]} { incr slvt }
    }
    set wanted [expr {int(0.40 * [llength $cells])}]
    foreach inst $cells {
      if {$slvt >= $wanted} break
      set name [[$inst getMaster] getName]
      if {![regsub {_(L|R)$} $name _SL twin] || ![dict exists $masters $twin]} continue
      $inst swapMaster [dict get $masters $twin]
      incr slvt
    }
    puts "bad input: $slvt of [llength $cells] cells are SLVT"
  }
  macro {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        puts "bad input: [$inst getName] taken out"
        odb::dbInst_destroy $inst
        break
      }
    }
  }
  move {
    set inst [$block findInst u_bank1]
    lassign [$inst getLocation] x y
    set shift [expr {6 * [$block getDbUnitsPerMicron]}]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $shift}] $y
    $inst setPlacementStatus FIRM
    puts "bad input: u_bank1 moved 6 um east"
  }
}
write_db $target
