set row_um 0.270
set site_um 0.054

set fifo_width_um 8.360
set fifo_height_um 33.600
set table_width_um 8.360
set table_height_um 42.000
set fifo_area_um2 [expr {$fifo_width_um * $fifo_height_um}]
set table_area_um2 [expr {$table_width_um * $table_height_um}]
set group_macro_area_um2 [expr {4 * $fifo_area_um2 + 2 * $table_area_um2}]
set group_synth_area_um2 4549.0
set group_flop_count 4619
set scan_area_per_flop_um2 [expr {0.3645 - 0.2916}]
set group_cell_area_um2 [expr {$group_synth_area_um2 - $group_macro_area_um2 + $group_flop_count * $scan_area_per_flop_um2}]
set group_utilization 0.58
set group_aspect 1.3
set group_core_area_um2 [expr {($group_cell_area_um2 + $group_macro_area_um2) / $group_utilization}]
set group_core_height_um [expr {round(sqrt($group_core_area_um2 / $group_aspect) / $row_um) * $row_um}]
set group_core_width_um [expr {round($group_core_area_um2 / $group_core_height_um / $site_um) * $site_um}]
set group_margin_um [expr {2 * $row_um}]
set group_height_um [expr {$group_core_height_um + 2 * $group_margin_um}]
set group_width_um [expr {$group_core_width_um + 2 * $group_margin_um}]

set m6_pitch_um 0.064
set band_count 4
set band_share [expr {1.0 / 3.0}]
set band_height_um [expr {round($group_height_um * $band_share / $band_count / $m6_pitch_um) * $m6_pitch_um}]

set west_channel_um 12.0
set column_channel_um 6.0
set east_strip_um 4.0
set central_channel_um 12.0
set link_strip_um 9.0
set die_width_um [expr {$west_channel_um + 4 * $group_width_um + 3 * $column_channel_um + $east_strip_um}]
set die_height_um [expr {2 * $link_strip_um + 2 * $group_height_um + $central_channel_um}]
