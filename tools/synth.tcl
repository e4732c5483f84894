# Synthesis of one level

# Read the words: top, constraints, output folder, then options and sources
set argv [lassign $argv top sdc out]
set macro_libs {}
set params {}
set ungated {}
set sources {}
while {[llength $argv]} {
  set argv [lassign $argv word]
  switch -- $word {
    -macro_lib { set argv [lassign $argv value]; lappend macro_libs $value }
    -param     { set argv [lassign $argv value]; lappend params $value }
    -ungated   { set argv [lassign $argv value]; lappend ungated $value }
    default    { lappend sources $word }
  }
}
file mkdir $out
puts "synth: $top from [llength $sources] sources into $out"

set_thread_count 8
set platform $::env(FLOW_HOME)/platforms/asap7

# Read the slow corner, regular Vt first so that its units count
set libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz
                 AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz
                 SEQ_${vt}_SS_nldm_220123.lib} {
    lappend libs $platform/lib/NLDM/asap7sc7p5t_[subst $group]
  }
}
read_liberty {*}$libs {*}$macro_libs
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
         $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
         $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
flow_source $platform/setRC.tcl

# Bar cells that layout or scan can't take
# DFFHQx4 has no scan twin, and scan flops are swapped in after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHL* DLL*}
unset_dont_use ICGx1_ASAP7_75t_R
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer BUFx2_ASAP7_75t_R

# Keep registers as written
# Registers that are constant or equal from reset on would otherwise be merged,
# which the register-level sign-off checks can't follow.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Gate clocks of enables that hold 16 bits or more
# Gating sets down to 4 bits gave three times as many gates for a larger
# netlist and a deeper clock tree.
# Instances given by -ungated keep their registers off the gates.
if {[llength $ungated]} {
  set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 16 -except $ungated
  puts "synth: no clock gates for the registers of $ungated"
} else {
  set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 16
}

# Read the sources and constraints
set options [list -top $top -ignore_assertions]
foreach value $params { lappend options -parameter $value }
read_rtl {*}$options {*}$sources
set_reset_inputs rst_n
read_sdc -read_dir /opt/signoff $sdc

# Build
synthesize -effort high -stages $out/stages
report_results
write_netlist $out/$top.v
write_hints $out/hints
file copy -force $sdc $out/$top.sdc
report_cell_usage
puts "synth: wrote $out/$top.v"
