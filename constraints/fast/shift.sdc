# Scan shift mode of the fast grade
# Shift runs at 40 ns in every grade, so the video budgets are those of every revision; the
# crossings keep the fast grade's bound of one functional core period.

set sdc_mode shift
set sdc_dir [file dirname [info script]]
set common_dir [file dirname $sdc_dir]
source [file join $sdc_dir clocks.sdc]
source [file join $common_dir derates.sdc]

# scan_en is held high while shifting, so every clock gate passes its clock and the chains shift.
set_case_analysis 1 [get_ports scan_en]

source [file join $common_dir environment.sdc]
source [file join $common_dir video.sdc]
source [file join $common_dir register_port.sdc]
source [file join $common_dir scan.sdc]
source [file join $sdc_dir crossings.sdc]
