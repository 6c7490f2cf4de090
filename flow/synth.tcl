# ------------------------------------------------------------------
#  synth.tcl    Yosys synthesis of the chip netlist
# ------------------------------------------------------------------

yosys -import

set top       $::env(DESIGN_NAME)
set netlist   $::env(SYNTH_NETLIST)
set reports   $::env(SYNTH_REPORTS)
set slow_libs $::env(SYNTH_LIBS)
set cell_lib  [lindex $slow_libs 0]
file mkdir $reports

# ------------------------------------------------------------------
#  Read
# ------------------------------------------------------------------

foreach lib $slow_libs {
    read_liberty -lib -overwrite $lib
}

set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $top]
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend slang_args -G $parameter
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top

# An input pad whose core pin is not read yet (scan_en before scan
# insertion) must stay in the ring.
setattr -set keep 1 t:sg13g2_IOPad*

# ------------------------------------------------------------------
#  Generic synthesis
# ------------------------------------------------------------------

# Each lane keeps its own registers: flat synthesis would merge equal
# registers of the two lanes and pull both lanes onto one flip-flop.
foreach module $::env(SYNTH_KEEP_MODULES) {
    setattr -mod -set keep_hierarchy 1 $module
}

synth -top $top -run :fine
chformal -remove
delete t:\$print
opt -purge
synth -top $top -run fine:check

# ------------------------------------------------------------------
#  Clock gates
# ------------------------------------------------------------------

# The test enable SCE is tied low here and joined to scan_en by the
# scan step of the floorplan.
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS) *

# ------------------------------------------------------------------
#  Mapping
# ------------------------------------------------------------------

set dont_use_args {}
foreach cell $::env(SYNTH_DONT_USE) {
    lappend dont_use_args -dont_use $cell
}

techmap -map $::env(LATCH_MAP_FILE)
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
setundef -zero

set constraints $reports/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $channel "set_load $::env(ABC_LOAD_IN_FF)"
close $channel

abc -script $::env(ABC_SCRIPT) -liberty $cell_lib {*}$dont_use_args \
    -constr $constraints -D $::env(ABC_CLOCK_PERIOD_IN_PS)

setattr -mod -unset keep_hierarchy
flatten

# Flip-flops take the name of the register they hold, so that timing
# reports carry RTL names.
yosys rename -wire -suffix _reg t:sg13g2_df*
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# ------------------------------------------------------------------
#  Reports and netlist
# ------------------------------------------------------------------

tee -o $reports/synth_check.txt check -assert -mapped
set lib_args {}
foreach lib $slow_libs {
    lappend lib_args -liberty $lib
}
tee -o $reports/synth_stat.txt stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $netlist
