# Slice, layout

# Read the constraints shared with the timing views
source [file join [file dirname [info script]] sba_slice_views.sdc]

# Add the port drivers, left out of the views
source [file join [file dirname [info script]] port_drive.sdc]
