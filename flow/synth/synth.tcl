# Flat synthesis of one level to ASAP7 cells

yosys -import
source flow/common/kit.tcl

set design $::env(DESIGN)
set reports $::env(REPORTS)
set period $::env(SYNTH_PERIOD)
file mkdir $reports

# Cells the RTL instantiates
# Every kit cell is known as a black box, so read_slang takes the clock
# gate's ICGx1 and the SRAMs as instances.
foreach lib $libs(SS) {
    read_liberty -lib -ignore_miss_func $lib
}
foreach lib $macro_libs {
    read_liberty -lib $lib
}

# RTL
set slang_args [list -j $::env(THREADS) --top $design --ignore-assertions]
foreach module [expr {[info exists ::env(BLACKBOXES)] ? $::env(BLACKBOXES) : {}}] {
    lappend slang_args --blackboxed-module $module
}
foreach param [expr {[info exists ::env(PARAMS)] ? $::env(PARAMS) : {}}] {
    lappend slang_args -G $param
}
read_slang {*}$slang_args {*}$::env(RTL)

# Initial values are dropped, because no kit flop has one.
setattr -unset init
hierarchy -check -top $design

# Generic synthesis
# synth runs without its own ABC pass and no adder map is used, because the
# kit's FA and HA cells are slow at this size. ABC maps once, for delay, below.
synth -top $design -flatten -noabc
opt -purge

# Register names
# Flops are named after the register bit they hold, so equivalence and
# the scan and timing scripts can find them. rename is a Tcl command in this
# shell, so the pass is called through yosys.
splitnets
yosys rename -wire {t:$_*DFF*}
yosys rename -wire {t:$_*DLATCH*}

# Flops
set seq_lib [lsearch -inline -glob $libs(SS) *SEQ_${main_flavour}VT*]
set dont_use_args {}
foreach pattern $synth_dont_use {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# Logic
setundef -zero
set constraints $reports/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $buffer_cell"
puts $handle "set_load 3.9"
close $handle
# ABC times each path from flop output to flop input at zero, without the
# clock-to-output, setup, uncertainty, 5% derate or wires. At 1 GHz in SS
# these take about 300 ps (70 + 30 + 30 + 45 + about 125 of wire and
# placement buffers), so ABC gets 70% of the period. Given the whole period
# it recovers area by turning adders and comparators into ripple chains.
set abc_delay [expr {round(0.7 * $period)}]
set abc_args [list -D $abc_delay -constr $constraints]
foreach lib $libs(SS) {
    lappend abc_args -liberty $lib
}
abc {*}$abc_args {*}$dont_use_args

# Netlist cleanup
splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_hi H -locell $tie_lo L
insbuf -buf $buffer_cell A Y
check -assert -mapped

# Reports
set stat_args {}
foreach lib [concat $libs(SS) $macro_libs] {
    lappend stat_args -liberty $lib
}
tee -q -o $reports/synth_stat.rpt stat {*}$stat_args
tee -q -o $reports/synth_check.rpt check

proc count_cells {selection} {
    set listing [tee -q -s result.string select -list {*}$selection]
    return [llength [regexp -all -inline {\S+} $listing]]
}
set total [count_cells [list $design/c:*]]
set buffers [count_cells [list $design/t:BUF* $design/t:HB*]]
set ties [count_cells [list $design/t:TIE*]]
set flops [count_cells [list $design/t:DFF* $design/t:SDF*]]
set handle [open $reports/synth_cells.rpt w]
puts $handle [format "%-14s %8d" cells $total]
puts $handle [format "%-14s %8d" buffers $buffers]
puts $handle [format "%-14s %8d" ties $ties]
puts $handle [format "%-14s %8d" logic_cells [expr {$total - $buffers - $ties}]]
puts $handle [format "%-14s %8d" flops $flops]
foreach flavour $flavours {
    set count [count_cells [list $design/t:*_ASAP7_75t_$flavour]]
    puts $handle [format "%-14s %8d  %5.1f%%" cells_$flavour $count [expr {100.0 * $count / $total}]]
}
close $handle

write_verilog -noattr -noexpr -nohex -nodec $::env(NETLIST)
