# ============================================================================
# tools.mk : command lines of the synthesis, layout and check tools
# ============================================================================

TOOL_THREADS    ?= 6
CLOCK_GATE_CELL ?= ICGx1_ASAP7_75t_R

SLOW_LIBERTY = $(foreach vt,LVT RVT SLVT,\
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
    $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The partition is built at high effort and lets constant and equal
# registers go, which its fixed outline needs for 53% at the start. The
# cluster keeps every register, since its copies for the partitions must stay.
# Clock gates are put only on groups of 16 flops and more. At commit 7b7a460
# and seed 10 the partition came out at 12,357.3 um2 with the macros with
# gates from 8 flops (start utilization 54.06%, outside the floorplan
# check), 12,297.6 from 12 and 12,267.8 from 16 (53.69%), with the better
# slack before repair. A change of the RTL draws the cells anew, so the
# floorplan check's start utilization must be read again after one.
SYNTH_OPTIONS_ixe_engine := effort high keep_registers no seed 10 min_bits 16

# $(call synthesize,top,sdc,folder,parameters,sources,black boxes,box Liberty,ungated registers)
synthesize = gatesyn tools/synth.tcl top $(1) sdc $(2) out $(3) clock_gate $(CLOCK_GATE_CELL) threads $(TOOL_THREADS) $(SYNTH_OPTIONS_$(1)) \
    $(addprefix param ,$(4)) $(addprefix file ,$(5)) $(addprefix blackbox ,$(6)) \
    $(addprefix boxlib ,$(7)) $(addprefix ungated ,$(8)) > $(3)/synth.log 2>&1

# $(call synthesis_reference,top,file,removed ports,parameters,sources)
synthesis_reference = gatesyn ref --top $(1) $(addprefix --lib ,$(SLOW_LIBERTY)) \
    $(addprefix --remove-port ,$(3)) $(addprefix -G ,$(4)) --threads $(TOOL_THREADS) \
    --findings $(2).findings -o $(2) $(5)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# Under --no-guess a constraint that matches nothing stops the run, and the
# record fails the run when a check of the stage's hook fails. Four messages
# are let through. STA-1122 says that the FF library gives XOR2x2 and XNOR2x2
# (RVT) non-unate arcs that the SS view lacks, which the timer passes by.
# STA-1556 says that a report without a corner takes the first, SS, which the
# stage checks do and the flow's own reports avoid by naming one. DRT-9890
# says that the router keeps no metal density rule of the technology LEF;
# density is left to the DRC deck. ANT-9700 says that the ASAP7 LEF has no
# antenna rule, so the antenna check has nothing to find.
# A level may let more through as the third argument. The cluster lets
# STA-3792 pass, which says that two scan inputs of a partition are driven by
# flops whose values the timer takes to be equal; the partition's timing model
# holds no relation between its pins, and both pins are timed on their own.
CLUSTER_ALLOWED = STA-3792
# $(call layout,script,log,more message codes)
layout = FLOW_HOOKS=tools/hooks laypnr --no-guess --allow STA-1122 --allow STA-1556 --allow DRT-9890 --allow ANT-9700 $(addprefix --allow ,$(3)) --run-record $(basename $(2)).json \
    -no_init -exit -threads $(TOOL_THREADS) $(1) > $(2) 2>&1

# A session that reads a finished stage, for checks and netlists.
# $(call layout_session,script,log)
layout_session = FLOW_HOOKS=tools/hooks laypnr -no_init -exit -threads $(TOOL_THREADS) $(1) > $(2) 2>&1

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# $(call equivalence_job,job,golden,candidate,top,hints,constants)
equivalence_job = tclsh tools/equivalence_job.tcl $(1) $(2) $(3) $(4) $(5) '$(6)' $(SLOW_LIBERTY)

# The checker refuses links and inputs in its own folder, so it runs in the
# real path of the job's folder with the inputs one level below.
# $(call equivalence,folder)
equivalence = (cd $(realpath $(1)) && eqcheck --config job.yaml > equivalence.log 2>&1)

# True where the checker found the two netlists different, as opposed to a
# run that ended without a verdict.
# $(call equivalence_differs,folder)
equivalence_differs = grep -q "Verdict: NOT-EQUIVALENT" $(1)/equivalence.log

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
simulate = poppy sim

# The project's own checks run the RTL and the netlists from X in four
# states. The RTL places kit cells too, so both read the cell models without
# their specify blocks.
# $(call check_simulation,arguments,top,plusargs,log)
check_simulation = poppy sim -f $(1) --top $(2) --timescale 1ns/1ps -nospecify --threads $(TOOL_THREADS) \
    $(3) > $(4) 2>&1

# Activity of one scope between two times in ps. The run is stopped at the
# second, so the record covers the window alone. A stop by -timeout exits
# with status 1, so the record itself is taken as the result.
# $(call record_activity,arguments,top,plusargs,activity,scope,from,to,log)
record_activity = { poppy sim -f $(1) --top $(2) --timescale 1ns/1ps -nospecify --threads $(TOOL_THREADS) \
    $(3) --activity $(4) --activity-scope $(5) --activity-from $(6) -timeout $(7) > $(8) 2>&1 || test -s $(4); }
