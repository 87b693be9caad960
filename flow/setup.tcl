# Technology, libraries and parasitics shared by every stage
set_thread_count $::env(NUM_THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# The slow corner alone until the clock tree; the fast corner joins for hold
# from the tree on (a stage sets corners to {slow fast} first).
if {![info exists ::corners]} {
  set ::corners slow
}
if {$::corners eq "slow"} {
  foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
  }
} else {
  define_corners {*}$::corners
  foreach corner $::corners {
    foreach lib $::env([string toupper $corner]_LIBS) {
      read_liberty -corner $corner $lib
    }
  }
}

# Each stage applies these once the design is loaded.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# An SDC name that matches nothing stops the stage, since the timer would
# otherwise drop the constraint with a warning.
proc read_constraints {file} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $file} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    error "read_constraints: $file: $message"
  }
  if {[regexp {not found|no valid objects} $log]} {
    error "read_constraints: $file names objects that do not exist"
  }
}

