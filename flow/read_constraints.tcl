# Read constraints

tee -variable sdc_report [list read_sdc $sdc_file]
if {[regexp -nocase -line {^.*(not found|matches nothing|no match).*$} $sdc_report unmatched]} {
  error "constraints: an object matches nothing: $unmatched"
}
source $platform_dir/setRC.tcl
