# Check that every endpoint is timed

tee -variable setup_report {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
if {[string trim $setup_report] ne ""} {
  puts $setup_report
  error "constraints: check_setup found gaps"
}
puts "constraints: every endpoint is timed"
