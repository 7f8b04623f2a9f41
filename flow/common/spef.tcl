# SPEF writer

# Write a SPEF dated by the commit
# write_spef stamps the time of the run into the header, so two builds of one
# commit would differ in every SPEF. The date comes from SOURCE_DATE_EPOCH,
# which the Makefile sets to the commit's time.
proc write_build_spef {path} {
  if {![info exists ::env(SOURCE_DATE_EPOCH)] || ![string is integer -strict $::env(SOURCE_DATE_EPOCH)]} {
    error "spef: SOURCE_DATE_EPOCH is not set to a time in seconds"
  }
  write_spef $path
  set stamp [clock format $::env(SOURCE_DATE_EPOCH) -format {%H:%M:%S %A %B %d, %Y} -gmt 1]
  exec sed -i "1,20s/^\\*DATE .*/*DATE \"$stamp\"/" $path
  if {[catch {exec grep -m1 -x "\\*DATE \"$stamp\"" $path}]} {
    error "spef: no date line written in $path"
  }
}
