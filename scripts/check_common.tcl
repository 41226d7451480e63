# Shared by the project's checks: pass/fail bookkeeping against signoff/pending

# Misses that signoff/pending lists under their key are printed but do not
# fail the check, so that work can land with them.
set pending {}
set pending_file [open signoff/pending]
foreach line [split [read $pending_file] "\n"] {
  lappend pending [lindex $line 0]
}
close $pending_file

set failures 0
proc fail {message {key ""}} {
  if {$key ne "" && $key in $::pending} {
    puts "LISTED MISS ($key): $message"
    return
  }
  puts "FAIL: $message"
  incr ::failures
}
