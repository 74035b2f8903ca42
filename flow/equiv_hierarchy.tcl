# ----------------------------------------------------------------------------
# equiv_hierarchy.tcl    partitioned RTL against the flat revision 2 RTL
# ----------------------------------------------------------------------------

set work       $::env(EQUIV_DIR)
set macro_libs $::env(EQUIV_MACRO_LIBS)

# The reset flops are read from their models so that the reset copies are
# real state. Clock gates and SRAMs stay black boxes and are matched by name.
proc read_design {files} {
  foreach lib $::macro_libs {
    yosys read_liberty -lib $lib
  }
  yosys read_verilog -sv -lib tb/models/ICGx2_ASAP7_75t_L.v
  yosys read_verilog tb/models/DFFASRHQNx1_ASAP7_75t_L.v
  yosys read_slang --top salina_sar {*}$files
  yosys hierarchy -top salina_sar
  yosys proc
  yosys flatten
  yosys delete t:\$scopeinfo
  yosys memory_map
  yosys opt_clean
}

# ----------------------------------------------------------------------------
# Flat revision 2
# ----------------------------------------------------------------------------

read_design $::env(EQUIV_GOLD_FILES)
yosys stat
yosys write_rtlil -selected $work/gold.il

# ----------------------------------------------------------------------------
# Partitioned revision 3
# ----------------------------------------------------------------------------

yosys design -reset
read_design $::env(EQUIV_GATE_FILES)
yosys stat
yosys write_rtlil -selected $work/gate_flat.il
exec python3 scripts/equiv_names.py $work/gate_flat.il $work/gate.il u_ingress u_egress >@ stdout

# ----------------------------------------------------------------------------
# Matching
# ----------------------------------------------------------------------------

yosys design -reset
foreach lib $macro_libs {
  yosys read_liberty -lib $lib
}
yosys read_verilog -sv -lib tb/models/ICGx2_ASAP7_75t_L.v
yosys read_rtlil $work/gold.il
yosys rename salina_sar gold
yosys read_rtlil $work/gate.il
yosys rename salina_sar gate

# The egr_port valid flop was valid_q and is now the unit's output egr_valid
yosys cd gate
yosys rename u_egr_port.egr_valid u_egr_port.valid_q
yosys cd ..

# Reset flops act at once in both designs, and each clock is a time step
yosys async2sync

yosys equiv_make gold gate equiv
yosys hierarchy -top equiv
yosys cd equiv

# The gate of egr_valid uses copy 19 of the core reset, which the flat
# design lacks. Both stages of copy 19 are paired with copy 10, which
# egr_port used before, and the proof below shows that the pairs stay equal.
foreach stage {u_stage1 u_stage2} {
  yosys equiv_add u_core_reset.g_copy\[10\].$stage.state_gold u_core_reset.g_copy\[19\].$stage.state_gate
}

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

# Every matched point first with the state cut at every flop, then the
# flops that remain, each from its inputs one clock step back
yosys equiv_simple -seq 0
yosys tee -o $work/combinational.txt equiv_status
yosys equiv_simple -seq 1
yosys tee -o $work/status.txt equiv_status -assert
