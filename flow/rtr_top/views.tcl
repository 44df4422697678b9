# Slice and PHY views

# Read the abstracts and timing views
# The kit's views come from the shared setup; these are the project's own.
foreach {name files} $block_views {
  foreach file [dict values $files] {
    if {![file exists $file]} {
      error "views: $file of $name is missing"
    }
  }
  read_lef [dict get $files lef]
  foreach corner {ss tt ff} {
    read_liberty -corner $corner [dict get $files $corner]
  }
}
