# Reads the layout corners' libraries as load.tcl's read_libraries does, for the project's own timing checks, with the
# kit's clock gates mended in copies that live only while they are read (in a folder of this process under FOLDER).
# The kit's clock gates give their clock arc twice: once unconditioned and once, for the falling edge only, under
# the condition ENA or SE. Where case analysis holds SE high, as in shift, the timer takes the condition as always
# true and drops the unconditioned arc, so no rising edge would pass any clock gate. Our copies of the sequential
# libraries leave that condition out, so that an open gate passes both edges.
proc read_open_gate_libraries {corners folder} {
  global lib_dir vt_list macro_masters
  define_corners {*}$corners
  # A folder of this run's own, since runs go side by side.
  set folder [file join $folder liberty_[pid]]
  file mkdir $folder
  foreach corner $corners {
    set process [dict get {slow SS fast FF} $corner]
    foreach vt $vt_list {
      foreach group {AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz
                     OA_${vt}_${process}_nldm_211120.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz
                     SEQ_${vt}_${process}_nldm_220123.lib} {
        set path $lib_dir/asap7sc7p5t_[subst $group]
        if {[string match SEQ_* [subst $group]]} {
          set handle [open $path]
          set text [read $handle]
          close $handle
          set pattern {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
          set count [regsub -all $pattern $text {\1} text]
          if {!$count} { error "no clock gate arc with the condition ENA or SE in $path" }
          set path [file join $folder [file tail $path]]
          set handle [open $path w]
          puts -nonewline $handle $text
          close $handle
          puts "open_gate_libraries: $count clock gate arcs opened in [file tail $path]"
        }
        read_liberty -corner $corner $path
      }
    }
    foreach master $macro_masters { read_liberty -corner $corner $lib_dir/$master.lib }
  }
  file delete -force $folder
}
