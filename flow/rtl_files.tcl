# RTL file list, package first

proc rtl_files {} {
  if {[info exists ::env(RTL_FILES)] && [string trim $::env(RTL_FILES)] ne ""} {
    return $::env(RTL_FILES)
  }

  if {[file exists designs/sonora.json]} {
    package require json
    set channel [open designs/sonora.json]
    set design [json::json2dict [read $channel]]
    close $channel
    return [dict get $design files]
  }

  set packages [lsort [glob rtl/*_pkg.sv]]
  set packages [linsert [lsearch -all -inline -not -exact $packages rtl/sonora_pkg.sv] 0 rtl/sonora_pkg.sv]
  set others [lsearch -all -inline -not -glob [lsort [glob rtl/*.sv]] *_pkg.sv]
  return [concat $packages $others]
}

if {[info exists argv0] && [file tail $argv0] eq "rtl_files.tcl"} {
  puts [join [rtl_files] " "]
}
