source [file dirname [info script]]/one_corner.tcl

# the Liberty view leaves out the input driver, which the parent's own cells replace
if {$env(VIEW_KIND) eq "lib"} {
  set ::timing_view 1
}
read_sdc constraints/$env(VIEW_MODE).sdc

if {$env(VIEW_KIND) eq "lib"} {
  write_timing_model -library_name maglic_cce_[string tolower $corner] $env(VIEW_FILE)
} else {
  write_sdc $env(VIEW_FILE)
}
