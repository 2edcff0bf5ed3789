read_db $::env(BAD_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# TABLE MACRO TURNED AWAY FROM ITS SLOT LOGIC
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [$inst getOrient] eq "MY"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    puts "turned [$inst getName] to R0"
    break
  }
}

# NORTH PIN ON M7
set bterm [$block findBTerm n_valid]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set x0 [$box xMin]
set y0 [$box yMin]
set x1 [$box xMax]
set y1 [$box yMax]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin [$tech findLayer M7] $x0 $y0 $x1 $y1
$bpin setPlacementStatus PLACED
puts "moved n_valid to M7"

# RESERVED BAND OPEN
set obstruction [lindex [$block getObstructions] 0]
odb::dbObstruction_destroy $obstruction
puts "removed one M7 obstruction"

# PLAIN FLOP
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "SDFHx1_ASAP7_75t_L"} {
    set name [$inst getName]
    set clock [[$inst findITerm CLK] getNet]
    set data [[$inst findITerm D] getNet]
    set output [[$inst findITerm QN] getNet]
    set location [$inst getLocation]
    odb::dbInst_destroy $inst
    set plain [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] $name]
    [$plain findITerm CLK] connect $clock
    [$plain findITerm D] connect $data
    [$plain findITerm QN] connect $output
    $plain setLocation {*}$location
    $plain setPlacementStatus PLACED
    puts "made $name a plain flop"
    break
  }
}

# OPEN SUPPLY
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "BUFx2_ASAP7_75t_R"} {
    [$inst findITerm VDD] disconnect
    puts "disconnected VDD of [$inst getName]"
    break
  }
}

write_db $::env(BAD_OUT)
