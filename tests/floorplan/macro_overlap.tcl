# Record rows 20 um apart, so their halos overlap
set record_channel 20.0
