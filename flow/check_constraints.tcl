# Stops the flow on a constraint that matches nothing or an unconstrained endpoint

foreach lib_file $::env(LIB_FILES) {
  read_liberty $lib_file
}
read_db $::env(RESULTS_DIR)/1_synth.odb

# Every warning while reading counts, since an unmatched name is only a warning
sta::redirect_string_begin
set read_failed [catch { read_sdc $::env(FLOW_CHECK_SDC) } read_error]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if { $read_failed } {
  error "Constraints failed to read: $read_error"
}
set warnings [regexp -all -nocase -line {^.*warning.*$} $messages]
if { $warnings > 0 } {
  error "Constraints gave $warnings warnings"
}

if { ![check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay] } {
  error "Constraints leave paths untimed"
}
puts "Constraints read cleanly and time every endpoint"
