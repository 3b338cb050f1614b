# ============================================================================
# macro_place.tcl
# SRAM placement of the eight-bank derivative
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_width  [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# Instances of one master, in name order
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

set banks         [macros_of fakeram7_256x256]
set scale_tables  [macros_of fakeram_256x64]
set block_tables  [macros_of fakeram7_256x32]

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
set bank_master  [[lindex $banks 0] getMaster]
set bank_width   [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height  [expr {[$bank_master getHeight] / double($dbu)}]

set channel_width  22.0
set center_width   34.0
set bank_count     [llength $banks]

if {$bank_count != 8 || [llength $scale_tables] != 1 || [llength $block_tables] != 1} {
    utl::error FLW 902 "expected 8 banks, 1 side table and 1 block table"
}

# Both bank columns hold two facing pairs
set column_a_width [expr {2 * $bank_width + $channel_width}]
set column_b_width $column_a_width

# West and east regions share what the bank columns and the center leave
set west_width     [expr {($core_width - $column_a_width - $center_width - $column_b_width) / 2}]
set column_a       [expr {$core_left + $west_width}]
set center_left    [expr {$column_a + $column_a_width}]
set column_b       [expr {$center_left + $center_width}]

# The south row sits flush with the south edge and the north row with the
# north edge. The spine between them carries the east-west buses.
# place_macro snaps a macro to the 48 nm grid of its pins, so the north row
# is taken down to that grid to stay inside the core.
set south_row      $core_bottom
set north_row      [expr {floor(($core_bottom + $core_height - $bank_height) / 0.048) * 0.048}]
set spine_height   [expr {$north_row - $south_row - $bank_height}]

if {$west_width < 20.0 || $spine_height < 12.0} {
    utl::error FLW 901 "core [format %.1f $core_width] x [format %.1f $core_height] um is too small for the bank columns"
}

# ----------------------------------------------------------------------------
# Data banks
# ----------------------------------------------------------------------------
# Each pair faces its 22 um channel: the west bank is mirrored (MY) so that
# its pin edge, at x = 0 of the master, turns east. Column A holds banks 0
# to 3 and column B banks 4 to 7 in the same order: south pair, then north
# pair, west bank first. Bank n takes slot n, so group g lies in bank g.
set column_a_east [expr {$column_a + $bank_width + $channel_width}]
set column_b_east [expr {$column_b + $bank_width + $channel_width}]
set bank_slots [list \
    [list $column_a      $south_row MY] \
    [list $column_a_east $south_row R0] \
    [list $column_a      $north_row MY] \
    [list $column_a_east $north_row R0] \
    [list $column_b      $south_row MY] \
    [list $column_b_east $south_row R0] \
    [list $column_b      $north_row MY] \
    [list $column_b_east $north_row R0]]

foreach inst $banks slot $bank_slots {
    lassign $slot x y orientation
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# ----------------------------------------------------------------------------
# Side table and block table
# ----------------------------------------------------------------------------
# Both sit in the center column with their backs to a bank column, pins
# facing the center logic: the side table flush with the south edge, the
# block table flush with the spine.
set scale_table [lindex $scale_tables 0]
place_macro -macro_name [$scale_table getName] \
    -location [list $center_left $south_row] -orientation MY

set block_table       [lindex $block_tables 0]
set block_table_width [expr {[[$block_table getMaster] getWidth] / double($dbu)}]
place_macro -macro_name [$block_table getName] \
    -location [list [expr {$column_b - $block_table_width}] $north_row] -orientation R0

foreach inst [concat $banks $scale_tables $block_tables] {
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Placement blockages
# ----------------------------------------------------------------------------
# Partial blockages cap the density that global placement reaches. They are
# soft, because the detailed placer treats any other blockage as closed and
# would push every cell out of the area.
proc partial_blockage {left bottom right top density} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set blockage [odb::dbBlockage_create [ord::get_db_block] \
        [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]]
    $blockage setMaxDensity $density
    $blockage setSoft
    return $blockage
}

# The spine carries both 512-bit streams between the bank rows. Cells there
# are held to half density, so the bus repeaters and the R6 registers leave
# routing room on M2 and M3.
set spine_bottom [expr {$south_row + $bank_height}]
partial_blockage $column_a $spine_bottom [expr {$column_b + $column_b_width}] $north_row 50

# Each bank channel holds two banks' address, write and capture registers.
# At most 70% density there leaves tracks for the 256-bit buses that enter
# the channel from the spine.
foreach column [list $column_a $column_b] {
    set channel_left  [expr {$column + $bank_width}]
    set channel_right [expr {$channel_left + $channel_width}]
    foreach row [list $south_row $north_row] {
        partial_blockage $channel_left $row $channel_right [expr {$row + $bank_height}] 70
    }
}

puts "Core [format %.2f $core_width] x [format %.2f $core_height] um, west and east regions [format %.2f $west_width] um"
