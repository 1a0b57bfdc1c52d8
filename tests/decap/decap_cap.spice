* Capacitance of sg13g2_decap_4 and sg13g2_decap_8 between VDD and VSS
.lib cornerMOSlv.lib mos_tt
.include sg13g2_stdcell.spice

.param supply=1.2
Vdd4 vdd4 0 dc {supply} ac 1
Vdd8 vdd8 0 dc {supply} ac 1
X4 vdd4 0 sg13g2_decap_4
X8 vdd8 0 sg13g2_decap_8

.control
set temp = 25
ac lin 3 1e6 100e6
let cap4 = -imag(vdd4#branch) / (2 * pi * frequency)
let cap8 = -imag(vdd8#branch) / (2 * pi * frequency)
print frequency cap4 cap8
op
print -vdd4#branch -vdd8#branch
.endc
.end
