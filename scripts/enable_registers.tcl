# Probe: flip-flops that load under an enable of their own, not behind one of the RTL's clock gates.
#
# Generic synthesis of the RTL (flat, no technology mapping; the kit's Liberty read only for the clock
# gate and macro cells) and a count of the fine-grained flip-flop types. $_DFFE_*, $_SDFFE_* and $_SDFFCE_*
# load only when their enable is high, so a clock gate inserted by synthesis could stop their clock
# while it is low; every other flip-flop is clocked every cycle of its (possibly gated) clock. The counts
# bound what gating in synthesis could save. A probe: the flow does not run it.
#     BUILD_DIR=DIR yosys -c scripts/enable_registers.tcl     writes DIR/reports/enable_registers.txt
yosys -import
source [file join [file dirname [info script]] .. flow settings.tcl]
foreach lib [concat [cell_libs SS] $macro_libs] {
    read_liberty -lib -overwrite $lib
}
read_slang -D SYNTHESIS --ignore-assertions --top $design -G LANES=3 \
    {*}[lsort [glob [file join $root rtl *.v]]]
hierarchy -check -top $design
flatten
synth -top $design -run :check -noabc
opt -purge
tee -q -o [file join $report_dir enable_registers.txt] stat
