# Column pair, functional mode for timing views

# Leave out the port drivers, because the timing model would count the clock port's driver into every arc.
set ::port_drivers 0
source [file join [file dirname [info script]] column_pair_func.sdc]
