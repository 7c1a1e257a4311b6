# ASSOCIATION LOOP PATH
# The routed association loop, from the taken mask through the one-hot select back to the mask, with the sign-off
# run's parasitics of one corner.
set corner $::env(CHEST_CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
# The ICG's clock arcs hold only when ENA or SE is 0, so with SE at 1 in mode shift the timer would pass no edge
# and leave every gated register untimed. A run-time copy of the sequential library drops that condition.
file mkdir $::env(CHEST_WORK)
foreach vt {RVT LVT SLVT} {
  foreach kind {AO INVBUF OA SEQ SIMPLE} {
    set lib [lindex [lsort [glob $lib_dir/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_*]] 0]
    if {[string match *_SEQ_* $lib]} {
      set source [open $lib]
      set text [string map {{when : "(ENA) + (!ENA * SE)";} {}} [read $source]]
      close $source
      set lib $::env(CHEST_WORK)/[file tail $lib]
      set copy [open $lib w]
      puts -nonewline $copy $text
      close $copy
    }
    read_liberty $lib
  }
}
foreach macro {fakeram_256x64 fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32} {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(CHEST_DB)
set divider [lindex [exec grep -m1 DIVIDER $::env(CHEST_SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(CHEST_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(CHEST_SDC)
set_operating_conditions -analysis_type on_chip_variation

# The SDC asks for clock arrivals before it sets the port loads, and the timer keeps the nets' reduced models from
# then on, so the parasitics are read again.
sta::set_path_divider $divider
read_spef $::env(CHEST_SPEF)
sta::set_path_divider /

# ASSOCIATION LOOP
puts "report_assoc_loop: mode $::env(CHEST_MODE), corner $corner"
report_checks -path_delay max -from [get_pins {u_assoc/taken_q*/CLK}] -to [get_pins {u_assoc/taken_q*/D}] \
  -format full_clock -fields {fanout cap slew} -digits 1
