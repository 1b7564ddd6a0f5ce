# KIT LIBERTY
# In OpenSTA the kit's clock gates pass no rising edge once ENA or SE is held
# at 1, as scan_en is in shift mode, which leaves the registers behind them
# without a clock. Each session therefore reads the sequential libraries from
# a copy in its work folder, in which the gates' falling arc for an open gate
# has no condition.
proc read_kit_liberty {corner work_dir} {
  set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set tag [string toupper $corner]
  file mkdir $work_dir
  foreach flavour {LVT RVT SLVT} {
    foreach pattern {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                     SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      set library $library_dir/asap7sc7p5t_[format $pattern $flavour $tag]
      if {![file readable $library]} {
        error "no Liberty file $library"
      }
      if {![string match *_SEQ_* $library]} {
        read_liberty $library
        continue
      }
      set channel [open $library]
      set text [read $channel]
      close $channel
      set gates [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
      if {$gates == 0} {
        error "no conditional clock-gate arc in $library"
      }
      set copy $work_dir/[file tail $library].[pid]
      set channel [open $copy w]
      puts -nonewline $channel $text
      close $channel
      read_liberty $copy
      file delete $copy
    }
  }
  foreach macro {fakeram_256x128 fakeram7_256x32} {
    read_liberty $library_dir/$macro.lib
  }
}
