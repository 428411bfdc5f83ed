# ============================================================================
# views.sdc : functional mode for the block's timing views
# ============================================================================

# A timing model can count a port's driving cell into every arc, which makes
# hold at the parent look better than it is, so the views leave the port
# drivers to the parent.
set port_drivers 0

source [file join [file dirname [info script]] func.sdc]
