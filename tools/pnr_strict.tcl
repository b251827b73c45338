# The script makes its own checks of timing and the grid before detailed placement: of laypnr's checks at
# the end of a run only the one on clocked registers applies
check_run clocked
source $::env(PNR_SCRIPT)
