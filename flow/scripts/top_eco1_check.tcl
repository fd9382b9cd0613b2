# Runs the detailed router's rule check over a window of a routed top and
# writes its markers. The ECO stage runs it, each in a session of its own,
# on the ECO'd database and on the release top over the same window, and
# treats only the markers that the release top does not have as the ECO's.
# In the ECO's routing session every other net is special, and the router
# checks no corner spacing against special wires, so this check, with every
# net a regular one again, is the one that sees those markers.
read_db $::env(ECO1_CHECK_ODB)
set report $::env(ECO1_CHECK_REPORT)
file delete $report
drt::check_drc -box $::env(ECO1_CHECK_BOX) -output_file $report
# The check writes no report when it finds nothing. It has returned here, so
# an empty report stands for no markers.
if {![file exists $report]} {
  close [open $report w]
}
