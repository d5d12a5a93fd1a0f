yosys -import
set level $::env(LEVEL)
set build $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$level.cfg.tcl
source flow/libraries.tcl

# LIBRARIES
set map_liberty [liberty_files ss $synth_flavors]
foreach file [concat [liberty_files ss {L R SL}] [macro_liberty_files]] {
    read_liberty -overwrite -setattr liberty_cell -lib $file
}
foreach macro $synth_partition_macros {
    read_liberty -overwrite -setattr liberty_cell -lib $platform/lib/NLDM/$macro.lib
}

# Flops without a scan twin and the kit's own cell classes stay out of mapping.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach file $map_liberty {
    lappend liberty_args -liberty $file
}

# READ
set slang_args [list --top $top_module -D SYNTHESIS --keep-hierarchy --ignore-assertions \
    -y rtl --libext .sv]
foreach module $synth_blackboxes {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}[glob -nocomplain rtl/*_pkg.sv] rtl/$top_module.sv
setattr -unset init
hierarchy -check -top $top_module

# source files of this level
set sources {}
foreach module [tee -q -s result.string select -list-mod =*] {
    if {[rtlil::has_attr -mod $module src]} {
        lappend sources [lindex [split [rtlil::get_attr -mod -string $module src] :] 0]
    }
}
set channel [open $build/synth.files w]
puts $channel [join [lsort -unique $sources] "\n"]
close $channel

# GENERIC SYNTHESIS
# Yosys's synth script, written out with three changes so that the final
# netlist pairs with the RTL register by register (the RTL proof, route-2):
# equal registers stay apart (-keepdc: with no initial value no register may
# merge), state machines keep their encoding (no fsm pass), and register arrays
# are mapped word by word as written (memory_collect and memory_map only, since
# widening merged the words of dq_count and renamed its bits, route-5). Carry
# chains go to a Kogge-Stone tree instead of the kit's full adders, which are
# slow at SS.
yosys proc
yosys check
yosys flatten
yosys opt_expr -keepdc
yosys opt_clean
yosys check
yosys opt -nodffe -nosdff -keepdc
yosys opt -keepdc
yosys wreduce -keepdc
yosys peepopt
yosys opt_clean
yosys alumacc
yosys share
yosys opt -keepdc
yosys memory_collect
yosys memory_map
yosys opt -full -keepdc
yosys techmap -map +/techmap.v -map +/choices/kogge-stone.v
yosys opt -fast -keepdc
yosys hierarchy -check
yosys check
yosys opt -purge -keepdc

# flop names
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Partition instances keep the module default and carry no parameter into
# the netlist, which OpenROAD's reader would reject.
foreach module $synth_blackboxes {
    set text [tee -q -s result.string dump t:$module]
    foreach {match name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $text] {
        yosys setparam -unset $name t:$module
    }
}

# MAPPING
dfflibmap -liberty [lindex [lsearch -all -inline $map_liberty *SEQ*] 0] {*}$dont_use_args
opt -keepdc

set constraints $build/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel

# ABC maps for delay against the clock period
set abc_script [join {
    &get,-n &st &dch &nf &st &syn2 &if,-g,-K,6 &synch2 &nf
    &st &syn2 &if,-g,-K,6 &synch2 &nf &put
    buffer,-c topo stime,-c upsize,-c dnsize,-c
} ";"]
abc -script +$abc_script {*}$liberty_args {*}$dont_use_args -constr $constraints -D $clock_period_ps

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# REPORTS
set report_liberty {}
foreach file [concat [liberty_files ss {L R SL}] [macro_liberty_files]] {
    lappend report_liberty -liberty $file
}
tee -o $build/reports/synth.check.rpt check -mapped -assert
tee -o $build/reports/synth.stat.rpt stat {*}$report_liberty

write_verilog -noexpr -noattr -nohex -nodec $build/synth.v
