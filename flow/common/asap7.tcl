# ASAP7 timing views and parasitics for the project's own stages; the caller sets corners

set asap7_dir $::env(FLOW_HOME)/platforms/asap7
set liberty_dir $asap7_dir/lib/NLDM

source $asap7_dir/liberty_suppressions.tcl

# The kit's clock gate view puts a condition on the falling arc of GCLK that
# disables its default arc, so a gate whose ENA is held high passes no rising
# edge and its registers go untimed. The flow reads a run-time copy without
# that condition, as sign-off does.
proc asap7_mended_view {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$count == 0} {
    error "no clock gate condition found in $path"
  }
  file mkdir build/liberty
  # Written under a name of its own and renamed, since flows run side by side
  set copy build/liberty/[file tail $path]
  set channel [open $copy.[pid] w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $copy.[pid] $copy
  return $copy
}

define_corners {*}$corners
foreach corner $corners {
  set kit_corner [dict get {slow SS typical TT fast FF} $corner]
  foreach vt $::env(ASAP7_USE_VT) {
    foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz} {
      read_liberty -corner $corner $liberty_dir/asap7sc7p5t_[format $family $vt $kit_corner]
    }
    read_liberty -corner $corner [asap7_mended_view $liberty_dir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib]
  }
}

source $asap7_dir/setRC.tcl

# Clock nets run on M5 and above, where the platform's average clock RC is
# 2.7 times too resistive
set_wire_rc -clock -layer M5

# Flops without a scan twin, and the kit's weakest sizes
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}
