# Functional mode of the fast grade
# The clocks, the video budgets and the crossings are the fast grade's own; the derates, the
# environment, the register port and the scan ports are those of every revision.

set sdc_mode func
set sdc_dir [file dirname [info script]]
set common_dir [file dirname $sdc_dir]
source [file join $sdc_dir clocks.sdc]
source [file join $common_dir derates.sdc]

# scan_en is held low in functional operation, so the scan multiplexers pass the functional data.
set_case_analysis 0 [get_ports scan_en]

source [file join $common_dir environment.sdc]
source [file join $sdc_dir video.sdc]
source [file join $common_dir register_port.sdc]
source [file join $common_dir scan.sdc]
source [file join $sdc_dir crossings.sdc]
