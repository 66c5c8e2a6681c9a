# Antenna diodes at the partition's edge, ahead of global routing at the top
#
# The partition's abstract carries no antenna values, so check_antennas at the top sees neither the
# gates behind its inputs nor the wire that its outputs bring to the top's gates. Each of its input
# pins gets a diode just outside its keep-out, and each top-level gate input that it drives gets one
# beside the gate. Diodes are dont_touch in Liberty, so repair leaves them alone.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width [$diode_master getWidth]
set diode_height [$diode_master getHeight]

set partitions [macro_instances camogli_cmb]
if {[llength $partitions] != 1} {
  utl::error FLW 9301 "Expected one instance of camogli_cmb, found [llength $partitions]."
}
set partition [lindex $partitions 0]
set edge [$partition getBBox]

# Hard blockages, for stepping out of the keep-out
set keepouts {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend keepouts [$blockage getBBox]
  }
}

# Spots wanted, as name, pin, x, y (the diode's lower left corner)
set wanted {}

# Partition inputs, clock included
foreach iterm [$partition getITerms] {
  if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
    continue
  }
  set pin [$iterm getBBox]
  if {[$pin xMin] - [$edge xMin] > [um 1.0]} {
    utl::error FLW 9302 "Partition pin [[$iterm getMTerm] getName] is not on its west edge."
  }
  set x [$edge xMin]
  set y [$pin yCenter]
  set moved 1
  while {$moved} {
    set moved 0
    foreach box $keepouts {
      if {[$box xMin] < $x && [$box xMax] >= $x && [$box yMin] <= $y && [$box yMax] > $y} {
        set x [$box xMin]
        set moved 1
      }
    }
  }
  lappend wanted [list "cmb_diode_in_[regsub -all {[^A-Za-z0-9_]+} [[$iterm getMTerm] getName] _]" $iterm \
    [expr {$x - $diode_width}] [expr {$y - $diode_height / 2}]]
}

# Top-level gate inputs on the partition's outputs
set ports_driven 0
foreach iterm [$partition getITerms] {
  if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  incr ports_driven [llength [$net getBTerms]]
  foreach sink [$net getITerms] {
    set gate [$sink getInst]
    if {$gate eq $partition || ![$sink isInputSignal] || [$gate getMaster] eq $diode_master} {
      continue
    }
    set box [$gate getBBox]
    lappend wanted [list "cmb_diode_out_[regsub -all {[^A-Za-z0-9_]+} "[$gate getName]_[[$sink getMTerm] getName]" _]" \
      $sink [$box xMax] [$box yMin]]
  }
}

# A second run on the same database finds its diodes in place
set added 0
foreach entry $wanted {
  lassign $entry name iterm x y
  if {[$block findInst $name] ne "NULL"} {
    continue
  }
  set diode [odb::dbInst_create $block $diode_master $name]
  [$diode findITerm A] connect [$iterm getNet]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr added
}

global_connect
detailed_placement
check_placement -verbose

# Distance from each diode to its pin, and the count
set inputs 0
set gates 0
set worst_input 0.0
set worst_gate 0.0
foreach entry $wanted {
  lassign $entry name iterm
  set diode [$block findInst $name]
  if {[[$diode findITerm A] getNet] ne [$iterm getNet]} {
    utl::error FLW 9303 "Diode $name is not on the net of its pin."
  }
  set box [$diode getBBox]
  set pin [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distance [expr {(abs($x - [$pin xCenter]) + abs($y - [$pin yCenter])) / double([$block getDbUnitsPerMicron])}]
  if {[string match cmb_diode_in_* $name]} {
    incr inputs
    set worst_input [expr {max($worst_input, $distance)}]
  } else {
    incr gates
    set worst_gate [expr {max($worst_gate, $distance)}]
  }
}
utl::report [format "Partition edge diodes: %d (%d new), %d at its inputs (up to %.1f um from the pin), %d at gates it drives (up to %.1f um), %d top ports driven without a gate" \
  [expr {$inputs + $gates}] $added $inputs $worst_input $gates $worst_gate $ports_driven]
