# Clock gate and leaf buffer of every register, for the clock-gating table

set db_file $::env(SINKS_DB)
set out_file $::env(SINKS_OUT)
if {![file exists $db_file]} {
    puts "CLOCK_SINKS FAIL: $db_file does not exist"
    exit 1
}
read_db $db_file
set block [ord::get_db_block]

# Walk up from each register's clock pin through buffers to a clock gate or the port
set out [open $out_file w]
puts $out "register\tcell\tgate\tleaf"
set registers 0
set gated 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match *gcp* [$master getName]]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
    }
    set net [$clock_pin getNet]
    set leaf ""
    set gate ""
    for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        if {$leaf eq ""} {
            set leaf [$driver getName]
        }
        if {[string match *gcp* [[$driver getMaster] getName]]} {
            set gate [$driver getName]
            break
        }
        set net NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
            }
        }
    }
    if {$leaf eq ""} {
        puts "CLOCK_SINKS FAIL: [$inst getName] has no clock driver"
        exit 1
    }
    puts $out [join [list [$inst getName] [$master getName] [expr {$gate eq "" ? "-" : $gate}] $leaf] \t]
    incr registers
    if {$gate ne ""} {
        incr gated
    }
}
close $out
if {$registers == 0} {
    puts "CLOCK_SINKS FAIL: no register with a clock"
    exit 1
}
puts "CLOCK_SINKS PASS $registers registers, $gated behind clock gates"
