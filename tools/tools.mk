# COMMANDS
PNR := laypnr -exit
SIMULATOR := poppy

# LIBRARIES
# The machine gives the flow scripts' folder as FLOW_HOME; a shell without it
# takes the installed place, and the layout scripts read it too.
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
# Slow corner, RVT first so that it sets the default flavour, then LVT and
# SLVT for late paths; the macros come last because their Liberty is in ns.
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_SS_GROUPS := AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
                   SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz
LIBERTY_FILES := $(foreach vt,RVT LVT SLVT,$(addprefix $(ASAP7_LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(ASAP7_SS_GROUPS)))) \
                 $(ASAP7_LIB_DIR)/fakeram_256x128.lib $(ASAP7_LIB_DIR)/fakeregfile_64x64.lib

# SYNTHESIS
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/expander.v
SYNTH_SDC := constraints/func.sdc
SYNTH_THREADS := 8

# $(call synthesize,folder,SDC,RTL files)
define synthesize
	mkdir -p $(1)
	rm -rf $(1)/stages
	LIBERTY_FILES="$(LIBERTY_FILES)" SYNTH_THREADS=$(SYNTH_THREADS) \
	  gatesyn --run-record $(1)/run.json tools/synth.tcl $(1) $(2) $(3) \
	  2>&1 | tee $(1)/synth.log
endef

$(SYNTH_NETLIST): tools/synth.tcl $(RTL_FILES) $(SDC_FILES)
	$(call synthesize,$(SYNTH_DIR),$(SYNTH_SDC),$(RTL_FILES))

# The patched RTL of version 1.1, with the same script and settings.
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/expander.v

$(ECO_SYNTH_NETLIST): tools/synth.tcl $(ECO_RTL_FILES) $(ECO_SDC_FILES)
	$(call synthesize,$(ECO_SYNTH_DIR),$(ECO_SDC),$(ECO_RTL_FILES))

# The doubly patched RTL of version 1.2, with the same script and settings.
ECO2_SYNTH_DIR := $(ECO2_DIR)/synth
ECO2_SYNTH_NETLIST := $(ECO2_SYNTH_DIR)/expander.v

$(ECO2_SYNTH_NETLIST): tools/synth.tcl $(ECO2_RTL_FILES) $(ECO2_SDC_FILES)
	$(call synthesize,$(ECO2_SYNTH_DIR),$(ECO2_SDC),$(ECO2_RTL_FILES))

# The triply patched RTL of version 1.3, with the same script and settings.
ECO3_SYNTH_DIR := $(ECO3_DIR)/synth
ECO3_SYNTH_NETLIST := $(ECO3_SYNTH_DIR)/expander.v

$(ECO3_SYNTH_NETLIST): tools/synth.tcl $(ECO3_RTL_FILES) $(ECO3_SDC_FILES)
	$(call synthesize,$(ECO3_SYNTH_DIR),$(ECO3_SDC),$(ECO3_RTL_FILES))

# EQUIVALENCE
# The checker refuses paths through symbolic links and inputs in its working
# folder, so it runs in the real build folder with its inputs one level down.
# Scan outputs are not compared, since the chains exist only in the layout.
EQ_DIR = $(shell mkdir -p build/eq && cd build/eq && pwd -P)
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_GOLDEN ?= $(SYNTH_NETLIST)
EQ_STAGES ?= $(SYNTH_DIR)/stages
EQ_THREADS := 4
EQ_WALL_S := 3600
EQ_LIST = $(subst $() ,$(comma) ,$(LIBERTY_FILES))
comma := ,

# RTL against a netlist of synthesis, guided by the synthesis stages.
eq-run: $(EQ_NETLIST) $(RTL_FILES) tools/eqcheck.yaml
	rm -rf $(EQ_DIR)/rtl
	mkdir -p $(EQ_DIR)/rtl/in
	gatesyn ref --top expander $(addprefix --lib ,$(LIBERTY_FILES)) --remove-port scan_out \
	  --findings $(EQ_DIR)/rtl/in/ref.findings -o $(EQ_DIR)/rtl/in/ref.v $(RTL_FILES) 2>&1 | tee $(EQ_DIR)/rtl/ref.log
	python3 scripts/netlist_without_ports.py $(EQ_NETLIST) $(EQ_DIR)/rtl/in/net.v scan_out
	cp -r $(EQ_STAGES) $(EQ_DIR)/rtl/in/stages
	sed -e 's|@LIBS@|$(EQ_LIST)|' -e 's/@THREADS@/$(EQ_THREADS)/' -e 's/@WALL_S@/$(EQ_WALL_S)/' \
	  tools/eqcheck.yaml > $(EQ_DIR)/rtl/job.yaml
	cd $(EQ_DIR)/rtl && eqcheck --config job.yaml 2>&1 | tee eq.log

# A layout netlist against the synthesized one. Registers keep their names
# but gain scan pins and lockup latches, so they are matched by behaviour.
eq-netlists-run: $(EQ_NETLIST) $(EQ_GOLDEN) tools/eqcheck_netlists.yaml
	rm -rf $(EQ_DIR)/netlists
	mkdir -p $(EQ_DIR)/netlists/in
	python3 scripts/netlist_without_ports.py $(EQ_GOLDEN) $(EQ_DIR)/netlists/in/golden.v scan_out
	python3 scripts/netlist_without_ports.py $(EQ_NETLIST) $(EQ_DIR)/netlists/in/candidate.v scan_out
	sed -e 's|@LIBS@|$(EQ_LIST)|' -e 's/@THREADS@/$(EQ_THREADS)/' -e 's/@WALL_S@/$(EQ_WALL_S)/' \
	  tools/eqcheck_netlists.yaml > $(EQ_DIR)/netlists/job.yaml
	cd $(EQ_DIR)/netlists && eqcheck --config job.yaml 2>&1 | tee eq.log

# LAYOUT OPTIONS OF THE BACK END
# Options that the layout tool has beyond OpenROAD's. The back-end scripts
# take them from the environment and keep to OpenROAD's commands otherwise.
# The tree builder trades skew for slack unless it is bounded, and port
# registers must stay within 30 ps of the mean arrival at sign-off. Sign-off
# holds clock-pin slew to 60 ps at TT; the tree is built at SS, where the
# kit's buffers switch about 1.5 times as slowly, so 75 ps there leaves TT
# near 50 ps.
PNR_CTS_OPTIONS := -max_skew 30 -max_sink_slew 75
# repair_design leaves ports under case analysis unbuffered unless told.
PNR_CASE_PORT_OPTIONS := -case_ports
# The ECO's last setup repair on the routed layout is the layout tool's own
# command, kept in a hook that the stage sources.
PNR_ROUTED_REPAIR := tools/routed_repair.tcl
# The router's error for a pin that fixed wires shut in, and the reading of
# its log between routing passes.
PNR_SHUT_IN_ERROR := *DRT-0073*
PNR_ROUTE_LOG := tools/route_log.sh

# PROJECT CHECKS
# Gate-level runs start from X in four states with the kit's cell models.
# Timing checks are off, and the only delays are the clock-to-output delays
# that an SDF file gives the registers and latches, so a run tests function
# and the clock tree cannot race the data.
CHECK_SIM_THREADS := 2
CHECK_INCLUDE ?= tests/gate
# $(call gate_sim,top,file list,SDF,plusargs)
gate_sim = $(SIMULATOR) sim -notimingchecks --threads $(CHECK_SIM_THREADS) $(addprefix +incdir+,$(CHECK_INCLUDE)) \
  --top $(1) -f $(2) -sdf $(1).dut=$(3) $(4)
# $(call rtl_sim,top,file list,plusargs)
rtl_sim = $(SIMULATOR) sim --threads $(CHECK_SIM_THREADS) $(addprefix +incdir+,$(CHECK_INCLUDE)) --top $(1) -f $(2) $(3)
