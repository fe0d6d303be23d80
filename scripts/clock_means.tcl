# Mean clock arrival at the block's registers, flat across both levels, for
# the port budgets of the integration notes (section Clocks)
#   TOP=lambro_dbf CORNER=slow NETLISTS="..." SPEF=top.spef PART_SPEF=part.spef \
#   OUT=dir RUN=name COMMIT=hash sta -no_init -no_splash -threads 2 -exit scripts/clock_means.tcl
# Prints one line per functional clock, "MEAN clock corner ns registers",
# over the kit's flops of that clock (clock gates and SRAMs aside), and
# writes them with the run and commit to OUT/means.txt.

set top $::env(TOP)
set mode func
set corner $::env(CORNER)
set out $::env(OUT)
file mkdir $out

proc fail {message} {
    puts "MEANS FAIL: $message"
    exit 1
}

source [file join [file dirname [info script]] flat_link.tcl]

set lines [list "# Mean clock arrival at the kit's flops, $corner corner, flat; run $::env(RUN), commit $::env(COMMIT)" \
    "# written by scripts/clock_means.tcl"]
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
foreach clock {clk_main clk_half clk_qtr} {
    if {[lsearch -exact $clocks $clock] < 0} {
        fail "no clock $clock"
    }
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {![is_flop $pin]} {
            continue
        }
        # all_registers -clock also returns the generated clocks' registers
        set own [lmap c [get_property $pin clocks] {get_name $c}]
        if {$own ne $clock} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            fail "no arrival at [get_full_name $pin]"
        }
        set total [expr {$total + $arrival}]
        incr count
    }
    if {$count == 0} {
        fail "no registers on $clock"
    }
    set line [format "MEAN %-9s %-5s %8.3f %7d" $clock $corner [expr {$total / $count}] $count]
    puts $line
    lappend lines $line
}
set handle [open $out/means.txt w]
puts $handle [join $lines \n]
close $handle
