DESIGN := demosaic
BUILD := build/$(DESIGN)
THREADS ?= 8
SIGNOFF_JOBS ?= $(THREADS)

YOSYS ?= yosys
# The global router's incremental mode gave routes that depended on where
# memory landed, so OpenROAD runs with address randomisation off and a
# routed-design repair repeats exactly.
NO_ASLR := $(shell setarch $$(uname -m) -R true 2>/dev/null && echo setarch $$(uname -m) -R)
OPENROAD ?= $(NO_ASLR) openroad
$(if $(NO_ASLR),,$(warning address randomisation cannot be turned off here, so the routed-design repair may not repeat exactly))
PYTHON_EXE ?= python3
TIME := /usr/bin/time -f "%e s %M kB"

export DESIGN THREADS

# kit
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
export CELL_LEF := $(PLATFORM)/lef/sg13g2_stdcell.lef
export MACRO_LEFS := $(foreach macro,$(MACROS),$(SRAM_KIT)/lef/$(macro).lef)
export LIB_SLOW := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export LIB_FAST := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export MACRO_LIBS_SLOW := $(foreach macro,$(MACROS),$(SRAM_KIT)/lib/$(macro)_slow_1p08V_125C.lib)
export MACRO_LIBS_FAST := $(foreach macro,$(MACROS),$(SRAM_KIT)/lib/$(macro)_fast_1p32V_m55C.lib)
export LIB_TYP := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export MACRO_LIBS_TYP := $(foreach macro,$(MACROS),$(SRAM_KIT)/lib/$(macro)_typ_1p20V_25C.lib)
export SITE := CoreSite
export PLATFORM_DIR := $(PLATFORM)
KIT_FILES = $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(LIB_SLOW) $(LIB_FAST) $(MACRO_LIBS_SLOW) $(MACRO_LIBS_FAST)

# sources and constraints
RTL_FILES ?= $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC ?= constraints/$(DESIGN).sdc
export RTL_FILES SDC

# domains
export SWITCHED_MODULE := pyramid
export SWITCHED_INSTANCE := u_pyramid
export L0_PREFIX := u_line_store_l0
export FENCE_NAME := PD_PYR

# synthesis
export DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dl*
export ABC_PERIOD_PS := 7299
export ABC_DRIVER := sg13g2_buf_4
export ABC_LOAD_FF := 6

# floorplan
# release 1.2's outline in um, fixed; the starting utilization that it was
# sized for stays the floorplan check's target
export CORE_UTILIZATION := 0.53
export DIE_SIZE := 2426.76 1213.38
export CORE_AREA := 10.08 11.34 2416.32 1202.04
export CHANNEL_MIN := 58.7
export SRAM_SEAM_GAP := 1.8
export KEEPOUT_SIZE := 150
export KEEPOUT_LAYERS := Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4
# rows stop one site short of the keep-out's west and east edges: some kit
# cells draw Metal1 up to 5 nm past their outline (sg13g2_nor3_2 to x = 4.325
# um in a 4.32 um cell), so a cell abutting the keep-out put Metal1 inside it
export KEEPOUT_CELL_GAP := 0.48
export FENCE_WEST_FRACTION := 0.405
export FENCE_EAST_STRIP := 80
export FENCE_SOUTH_CORRIDOR := 100
export MACRO_HALO_X := 2
export MACRO_HALO_Y := 2
export MACRO_HALO_BELOW := 2.5
export FENCE_RAIL_OVERLAP := 0.7
# Rows of the two domains stop this far apart at the fence's west and east
# edges. NWells of different supplies need 1.8 um of p-well between them
# (NW.b1), and the kit's cells draw NWell up to 0.30 um past their outline.
export FENCE_ROW_GAP := 2.40
export ROW_MIN_WIDTH := 10
export PIN_LAYER_HORIZONTAL := Metal3
export PIN_LAYER_VERTICAL := Metal2

# power grid
export PDN_STRAP_WIDTH := 5
export PDN_STRAP_PITCH := 60
export PDN_STRAP_OFFSET := 5
export PDN_METAL5_WIDTH := 2
export PDN_METAL5_PITCH := 20

# scan
export SCAN_CHAINS := 8
export SCAN_TWINS := sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2 \
  sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2

# placement
export PLACE_DENSITY := 0.62
export ROUTING_LAYERS := Metal2-Metal5
export PORT_BUFFER := sg13g2_buf_4

# clock tree and repair
export CTS_BUFFERS := sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export CTS_ROOT_BUFFER := sg13g2_buf_16
export CTS_CLUSTER_SIZE := 8
export CTS_CLUSTER_DIAMETER := 60
export CTS_BUF_DISTANCE := 250
export CLOCK_GATE_CELL := sg13g2_slgcp_1
export SRAM_CLOCK_LEAD := 1.0
# buffer that takes an SRAM leaf's clock from further up its branch
export SRAM_TAP_BUFFER := sg13g2_buf_8
export SETUP_MARGIN := 0.05
export HOLD_MARGIN := 0.03
# setup margin of the global route stage's repair, large because
# legalisation and the diodes after it lose about 0.13 ns
export GROUTE_SETUP_MARGIN := 0.25
# buffers that fanout, slew, capacitance and setup repair may not add (hold
# repair may), since fanout trees of sg13g2_buf_1 drove up to 130 fF at
# 0.5 to 0.9 ns a stage on the worst paths
export WEAK_BUFFERS := sg13g2_buf_1
# Runs of this many setup-repair buffers or more, each driving only the next,
# are removed after each setup repair and the repair is run again, since
# the repair strings them along one side path and then fails on it
export REBUFFER_CHAIN := 3
# um from a tie's first load beyond which a load gets a tie of its own
export TIE_REACH := 60

# spare cells
# Clusters are chosen at 135 um so that legalisation can move them and the
# cells around them and still leave every logic cell within the 150 um reach.
export SPARE_REACH := 150
export SPARE_COVER := 135
export SPARE_TIE_FANOUT := 8
export SPARE_PITCH := 10

# routing
export DECAP_CELLS := sg13g2_decap_8 sg13g2_decap_4
export FILL_CELLS := sg13g2_fill_1 sg13g2_fill_2
export ANTENNA_MARGIN := 30
export ANTENNA_ITERATIONS := 3
export ANTENNA_CELL := sg13g2_antennanp
export DROUTE_END_ITER := 64
# Metal2 in front of each SRAM pin edge, in um, that only the pins' own exits may use
export SRAM_PIN_EXIT := 1
export ROUTE_MAX_OVERFLOW := 100
export INCREMENTAL_ITERATIONS := 5
ECO_MAX_DISPLACEMENT := 2000 300
ECO_ROUNDS := 6
# The routes of the repaired cells move setup slack after the repair, so
# the setup margin takes part of that. A hold margin of 0.1 ns more than
# doubled the hold buffers of a round and cost setup.
export ECO_SETUP_MARGIN := 0.15
export ECO_HOLD_MARGIN := 0.05
# percent of the slew, capacitance and antenna limits kept free by the
# repair, since the new routes are longer than its estimate
export ECO_SLEW_MARGIN := 30
export ECO_CAP_MARGIN := 30
export ECO_ANTENNA_MARGIN := 30
# buffers that slew, capacitance and setup repair in the rounds may not add
# (hold repair may), since the repair sees no wire on the nets it creates and
# sized them for long routed nets
export ECO_WEAK_BUFFERS := sg13g2_buf_1 sg13g2_buf_2
# an SRAM output whose net carries more than this fraction of the SRAMs'
# output capacitance limit gets a buffer at its pin in each round
export ECO_MACRO_OUTPUT_FRACTION := 0.85
export ECO_MACRO_OUTPUT_BUFFER := sg13g2_buf_4
# buffer sizes, weakest first, through which a buffer whose extracted net
# misses the slew limit is sized up
export ECO_BUFFER_SIZES := sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
# buffer put at the output of a driver that cannot be sized up
export ECO_SLEW_SPLIT_BUFFER := sg13g2_buf_8
# clock sink slew on the repaired design (flow/clock_sinks.tcl): sign-off's
# limit at the typical corner in ns, the margin below it in percent, and the
# buffer that a sink over it gets beside its pin
export CLOCK_SINK_SLEW := 0.150
export CLOCK_SINK_SLEW_MARGIN := 10
export CLOCK_SINK_BUFFER := sg13g2_buf_4
# passes of diodes and new routes for the nets that a round's routes put over
# the antenna ratio
export ECO_ANTENNA_PASSES := 3
export RCX_RULES := $(PLATFORM)/IHP_rcx_patterns.rules
# capacitance of the slow and fast corners against the nominal extraction
export RC_SLOW_FACTOR := 1.12
export RC_FAST_FACTOR := 0.88

STAGE_SETTINGS_synth := $(DONT_USE_CELLS) $(ABC_PERIOD_PS) $(ABC_DRIVER) $(ABC_LOAD_FF) $(RTL_FILES)
STAGE_SETTINGS_floorplan := $(CORE_UTILIZATION) $(DIE_SIZE) $(CORE_AREA) $(CHANNEL_MIN) $(SRAM_SEAM_GAP) $(KEEPOUT_SIZE) $(KEEPOUT_LAYERS) $(KEEPOUT_CELL_GAP) \
  $(FENCE_WEST_FRACTION) $(FENCE_EAST_STRIP) $(FENCE_SOUTH_CORRIDOR) $(MACRO_HALO_X) $(MACRO_HALO_Y) $(MACRO_HALO_BELOW) $(FENCE_RAIL_OVERLAP) $(FENCE_ROW_GAP) $(ROW_MIN_WIDTH) \
  $(PIN_LAYER_HORIZONTAL) $(PIN_LAYER_VERTICAL) $(L0_PREFIX) $(SWITCHED_INSTANCE) $(SCAN_TWINS)
STAGE_SETTINGS_pdn := $(PDN_STRAP_WIDTH) $(PDN_STRAP_PITCH) $(PDN_STRAP_OFFSET) $(PDN_METAL5_WIDTH) $(PDN_METAL5_PITCH)
STAGE_SETTINGS_scan := $(SCAN_CHAINS) $(SCAN_TWINS)
STAGE_SETTINGS_place := $(RC_SLOW_FACTOR) $(RC_FAST_FACTOR) $(PLACE_DENSITY) $(ROUTING_LAYERS) $(SCAN_CHAINS) $(PORT_BUFFER) $(WEAK_BUFFERS) $(TIE_REACH)
STAGE_SETTINGS_spares := $(SPARE_REACH) $(SPARE_COVER) $(SPARE_TIE_FANOUT) $(SPARE_PITCH) $(MACRO_HALO_X) $(MACRO_HALO_Y) $(MACRO_HALO_BELOW) $(FENCE_NAME) $(SWITCHED_INSTANCE)
STAGE_SETTINGS_cts := $(RC_SLOW_FACTOR) $(RC_FAST_FACTOR) $(SRAM_CLOCK_LEAD) $(SRAM_TAP_BUFFER) $(CLOCK_GATE_CELL) $(CTS_BUFFERS) $(CTS_ROOT_BUFFER) $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER) $(CTS_BUF_DISTANCE) \
  $(SETUP_MARGIN) $(HOLD_MARGIN) $(ROUTING_LAYERS) $(WEAK_BUFFERS) $(REBUFFER_CHAIN)
STAGE_SETTINGS_groute := $(RC_SLOW_FACTOR) $(RC_FAST_FACTOR) $(ROUTE_MAX_OVERFLOW) $(INCREMENTAL_ITERATIONS) $(ANTENNA_MARGIN) $(ANTENNA_ITERATIONS) $(ANTENNA_CELL) $(ECO_MAX_DISPLACEMENT) $(SRAM_CLOCK_LEAD) $(SRAM_TAP_BUFFER) $(GROUTE_SETUP_MARGIN) $(HOLD_MARGIN) $(ROUTING_LAYERS) $(WEAK_BUFFERS) $(REBUFFER_CHAIN) $(ECO_SLEW_MARGIN) $(ECO_CAP_MARGIN)
STAGE_SETTINGS_route := $(RC_SLOW_FACTOR) $(RC_FAST_FACTOR) $(DECAP_CELLS) $(FILL_CELLS) $(ANTENNA_MARGIN) $(ANTENNA_ITERATIONS) $(ANTENNA_CELL) $(INCREMENTAL_ITERATIONS) $(ROUTE_MAX_OVERFLOW) $(DROUTE_END_ITER) $(SRAM_PIN_EXIT) $(ROUTING_LAYERS)

# helper procedures of the placement and routing stages
PLACE_HELPERS := flow/common.tcl flow/fence.tcl flow/clock_tree.tcl flow/sram_taps.tcl flow/legalise.tcl flow/fanout.tcl flow/antenna.tcl flow/buffer_chains.tcl

# A stage reruns when the content of its inputs or settings changes. Its stamp
# holds their hashes and is rewritten only when they differ, so make compares
# the stage's outputs against the stamp's date alone.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run
	@echo "$(1)"
	@mkdir -p $(dir $@)
	@$(TIME) -o $(or $(3),$(basename $@)).time $(2) > $(or $(3),$(basename $@)).log 2>&1 || { tail -20 $(or $(3),$(basename $@)).log; exit 1; }
	@echo "$(1): `cat $(or $(3),$(basename $@)).time`"
endef

FLOORPLAN_REPORT ?=
CHAIN_LOG ?=
IR_CONFIG ?= signoff/$(DESIGN).toml
IR_DESIGN ?= design.json
export FLOORPLAN_REPORT CHAIN_LOG IR_CONFIG IR_DESIGN

.PHONY: all synth floorplan pdn scan global spares place spare-report spare-report-faults cts route eco clock-sinks final views views-faults signoff check-final clock-report hold-classes worst-paths ir ir-faults antenna-strict antenna-strict-faults antenna-compare antenna-compare-inputs antenna-compare-fault fill-density fill-density-faults domain-drc domain-drc-fault placed-netlist layout-picture groute congestion picture ci ci-check check faults clean FORCE
all: place

synth: $(BUILD)/1_synth/$(DESIGN).v
floorplan: $(BUILD)/2_floorplan/$(DESIGN).odb
pdn: $(BUILD)/3_pdn/$(DESIGN).odb
scan: $(BUILD)/4_scan/$(DESIGN).odb
global: $(BUILD)/5_place/global.odb
spares: $(BUILD)/5_place/spares.odb
place: $(BUILD)/5_place/$(DESIGN).odb
congestion: $(BUILD)/5_place/congestion.rpt

# synthesis
$(BUILD)/1_synth/inputs.hash: FORCE
	$(call stamp,flow/synth.tcl flow/cell_count.py $(RTL_FILES) $(LIB_SLOW) $(MACRO_LIBS_SLOW),$(STAGE_SETTINGS_synth))

$(BUILD)/1_synth/$(DESIGN).v: $(BUILD)/1_synth/inputs.hash
	$(call run,synth,env STAGE_DIR=$(BUILD)/1_synth $(YOSYS) -c flow/synth.tcl)
	@$(PYTHON_EXE) flow/cell_count.py $(BUILD)/1_synth/stat.json > $(BUILD)/1_synth/cells.txt
	@cat $(BUILD)/1_synth/cells.txt

# floorplan
$(BUILD)/2_floorplan/inputs.hash: $(BUILD)/1_synth/$(DESIGN).v FORCE
	$(call stamp,flow/floorplan.py $(BUILD)/1_synth/$(DESIGN).v $(KIT_FILES),$(STAGE_SETTINGS_floorplan))

$(BUILD)/2_floorplan/$(DESIGN).odb: $(BUILD)/2_floorplan/inputs.hash
	$(call run,floorplan,env NETLIST=$(BUILD)/1_synth/$(DESIGN).v OUTPUT=$@ REPORT=$(BUILD)/2_floorplan/floorplan.rpt \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) -python flow/floorplan.py)
	@cat $(BUILD)/2_floorplan/floorplan.rpt

# power grid
$(BUILD)/3_pdn/inputs.hash: $(BUILD)/2_floorplan/$(DESIGN).odb FORCE
	$(call stamp,flow/pdn.tcl flow/common.tcl $(BUILD)/2_floorplan/$(DESIGN).odb $(KIT_FILES),$(STAGE_SETTINGS_pdn))

$(BUILD)/3_pdn/$(DESIGN).odb: $(BUILD)/3_pdn/inputs.hash
	$(call run,pdn,env INPUT=$(BUILD)/2_floorplan/$(DESIGN).odb OUTPUT=$@ STAGE_DIR=$(BUILD)/3_pdn \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) flow/pdn.tcl)

# scan flops
$(BUILD)/4_scan/inputs.hash: $(BUILD)/3_pdn/$(DESIGN).odb FORCE
	$(call stamp,flow/scan.py $(BUILD)/3_pdn/$(DESIGN).odb $(KIT_FILES),$(STAGE_SETTINGS_scan))

$(BUILD)/4_scan/$(DESIGN).odb: $(BUILD)/4_scan/inputs.hash
	$(call run,scan,env INPUT=$(BUILD)/3_pdn/$(DESIGN).odb OUTPUT=$@ STAGE_DIR=$(BUILD)/4_scan \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) -python flow/scan.py swap)

# global placement and chains
$(BUILD)/5_place/global.hash: $(BUILD)/4_scan/$(DESIGN).odb FORCE
	$(call stamp,flow/global_place.tcl flow/common.tcl $(SDC) $(BUILD)/4_scan/$(DESIGN).odb $(KIT_FILES),$(STAGE_SETTINGS_place))

$(BUILD)/5_place/unstitched.odb: $(BUILD)/5_place/global.hash
	$(call run,global placement,env INPUT=$(BUILD)/4_scan/$(DESIGN).odb OUTPUT=$@ STAGE_DIR=$(BUILD)/5_place \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) flow/global_place.tcl)

# spare cells, before the chains so that the spare flip-flops are stitched
$(BUILD)/5_place/spares.hash: $(BUILD)/5_place/unstitched.odb FORCE
	$(call stamp,flow/spares.py $(BUILD)/5_place/unstitched.odb $(KIT_FILES),$(STAGE_SETTINGS_spares))

$(BUILD)/5_place/spares.odb: $(BUILD)/5_place/spares.hash
	$(call run,spare cells,env INPUT=$(BUILD)/5_place/unstitched.odb OUTPUT=$@ REPORT=$(BUILD)/5_place/spares.rpt \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) -python flow/spares.py)
	@cat $(BUILD)/5_place/spares.rpt

$(BUILD)/5_place/chains.hash: $(BUILD)/5_place/spares.odb FORCE
	$(call stamp,flow/scan.py $(BUILD)/5_place/spares.odb,$(SCAN_CHAINS))

$(BUILD)/5_place/global.odb: $(BUILD)/5_place/chains.hash
	$(call run,scan chains,env INPUT=$(BUILD)/5_place/spares.odb OUTPUT=$@ \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) -python flow/scan.py stitch,$(BUILD)/5_place/chains)

# repair and detailed placement
$(BUILD)/5_place/detail.hash: $(BUILD)/5_place/global.odb FORCE
	$(call stamp,flow/detail_place.tcl $(PLACE_HELPERS) $(SDC) $(BUILD)/5_place/global.odb $(KIT_FILES),$(STAGE_SETTINGS_place) $(REBUFFER_CHAIN))

$(BUILD)/5_place/$(DESIGN).odb: $(BUILD)/5_place/detail.hash
	$(call run,detailed placement,env INPUT=$(BUILD)/5_place/global.odb OUTPUT=$@ STAGE_DIR=$(BUILD)/5_place \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) flow/detail_place.tcl)

# clock tree
cts: $(BUILD)/6_cts/$(DESIGN).odb
$(BUILD)/6_cts/inputs.hash: $(BUILD)/5_place/$(DESIGN).odb FORCE
	$(call stamp,flow/cts.tcl $(PLACE_HELPERS) $(SDC) $(BUILD)/5_place/$(DESIGN).odb $(KIT_FILES),$(STAGE_SETTINGS_cts))

$(BUILD)/6_cts/$(DESIGN).odb: $(BUILD)/6_cts/inputs.hash
	$(call run,clock tree,env INPUT=$(BUILD)/5_place/$(DESIGN).odb OUTPUT=$@ STAGE_DIR=$(BUILD)/6_cts \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) flow/cts.tcl)
	@cat $(BUILD)/6_cts/cts.rpt

# global route and repair on its parasitics
groute: $(BUILD)/7_route/groute.odb
$(BUILD)/7_route/groute.hash: $(BUILD)/6_cts/$(DESIGN).odb FORCE
	$(call stamp,flow/groute.tcl $(PLACE_HELPERS) $(SDC) $(BUILD)/6_cts/$(DESIGN).odb $(KIT_FILES),$(STAGE_SETTINGS_groute))

$(BUILD)/7_route/groute.odb: $(BUILD)/7_route/groute.hash
	$(call run,global route,env INPUT=$(BUILD)/6_cts/$(DESIGN).odb OUTPUT=$@ STAGE_DIR=$(BUILD)/7_route DPL_MAX_DISPLACEMENT="$(ECO_MAX_DISPLACEMENT)" \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) flow/groute.tcl,$(BUILD)/7_route/groute)
	@cat $(BUILD)/7_route/groute_before.rpt $(BUILD)/7_route/groute.rpt

# detailed routing and fill
route: $(BUILD)/7_route/$(DESIGN).odb
$(BUILD)/7_route/inputs.hash: $(BUILD)/7_route/groute.odb FORCE
	$(call stamp,flow/route.tcl flow/common.tcl flow/antenna.tcl flow/decap.tcl $(SDC) $(BUILD)/7_route/groute.odb $(KIT_FILES),$(STAGE_SETTINGS_route))

$(BUILD)/7_route/$(DESIGN).odb: $(BUILD)/7_route/inputs.hash
	$(call run,routing,env INPUT=$(BUILD)/7_route/groute.odb OUTPUT=$@ STAGE_DIR=$(BUILD)/7_route \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) flow/route.tcl)

# timing repair on the routed design
eco: $(BUILD)/8_eco/$(DESIGN).odb
$(BUILD)/8_eco/inputs.hash: $(BUILD)/7_route/$(DESIGN).odb FORCE
	$(call stamp,flow/eco.tcl flow/eco_extract.tcl flow/eco_gain.py flow/spef_opens.py flow/decap.tcl $(PLACE_HELPERS) $(SDC) $(BUILD)/7_route/$(DESIGN).odb $(KIT_FILES),$(STAGE_SETTINGS_route) $(ECO_MAX_DISPLACEMENT) $(ECO_ROUNDS) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_SLEW_MARGIN) $(ECO_CAP_MARGIN) $(ECO_ANTENNA_MARGIN) $(ECO_ANTENNA_PASSES) $(WEAK_BUFFERS) $(REBUFFER_CHAIN) $(ECO_WEAK_BUFFERS) $(ECO_MACRO_OUTPUT_FRACTION) $(ECO_MACRO_OUTPUT_BUFFER) $(ECO_BUFFER_SIZES) $(ECO_SLEW_SPLIT_BUFFER))

# The repair runs in rounds, each a session of its own on the design of the
# round before. A round repairs on the extracted wires, legalises only new
# and resized cells and routes only the nets that they touch. The stage ends
# when a round finds nothing to repair, when a round gains nothing (its
# design is then not taken), or after ECO_ROUNDS; a round that fails stops
# the stage with its input kept, and the report says so.
define eco_rounds
	@design=$(1); report=""; \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  dir=$(2)/round$$round; mkdir -p $$dir; \
	  if ! env INPUT=$$design OUTPUT=$$dir/$(DESIGN).odb STAGE_DIR=$$dir RCX_RULES=$(RCX_RULES) DPL_MAX_DISPLACEMENT="$(ECO_MAX_DISPLACEMENT)" \
	    $(TIME) -o $$dir/demosaic.time $(OPENROAD) -exit -no_init -threads $(THREADS) flow/eco.tcl > $$dir/demosaic.log 2>&1; then \
	    tail -5 $$dir/demosaic.log; \
	    report="$$report$$(echo; echo "round $$round FAILED: $$(grep -m1 ERROR $$dir/demosaic.log); its input is kept"; cat $$dir/routed.rpt 2>/dev/null)"; \
	    echo "eco round $$round FAILED, its input is kept"; \
	    break; \
	  fi; \
	  echo "eco round $$round: $$(cat $$dir/verdict), $$(cat $$dir/demosaic.time)"; \
	  if [ "$$(cat $$dir/verdict)" = "nothing to repair" ]; then \
	    report="$$report$$(echo; echo "round $$round: nothing to repair"; cat $$dir/eco.rpt)"; break; \
	  fi; \
	  python3 flow/eco_gain.py $$dir > $$dir/gain.txt; gained=$$?; cat $$dir/gain.txt; \
	  report="$$report$$(echo; echo "round $$round:"; cat $$dir/gain.txt; cat $$dir/eco.rpt)"; \
	  if [ $$gained -eq 3 ]; then break; fi; \
	  if [ $$gained -ne 0 ]; then exit 1; fi; \
	  design=$$dir/$(DESIGN).odb; \
	done; \
	echo "repaired design: $$design$$report" > $(2)/eco.rpt; \
	cat $(2)/eco.rpt; \
	cp $$design $(3)
endef

$(BUILD)/8_eco/$(DESIGN).odb: $(BUILD)/8_eco/inputs.hash
	@rm -rf $(BUILD)/8_eco/eco.rpt $(BUILD)/8_eco/round*
	@echo "eco"
	@mkdir -p $(BUILD)/8_eco
	$(call eco_rounds,$(BUILD)/7_route/$(DESIGN).odb,$(BUILD)/8_eco,$@)

# clock sink slew at the typical corner on the repaired design: sinks over
# the limit get a buffer beside them, then the repair rounds of the stage
# before judge the result (a round that finds nothing to repair ends them)
clock-sinks: $(BUILD)/9_clock/$(DESIGN).odb
$(BUILD)/9_clock/inputs.hash: $(BUILD)/8_eco/$(DESIGN).odb FORCE
	$(call stamp,flow/clock_sinks.tcl flow/eco.tcl flow/eco_extract.tcl flow/eco_gain.py flow/spef_opens.py flow/decap.tcl $(PLACE_HELPERS) $(SDC) $(BUILD)/8_eco/$(DESIGN).odb $(KIT_FILES),$(CLOCK_SINK_SLEW) $(CLOCK_SINK_SLEW_MARGIN) $(CLOCK_SINK_BUFFER) $(STAGE_SETTINGS_route) $(ECO_MAX_DISPLACEMENT) $(ECO_ROUNDS) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_SLEW_MARGIN) $(ECO_CAP_MARGIN) $(ECO_ANTENNA_MARGIN) $(ECO_ANTENNA_PASSES) $(WEAK_BUFFERS) $(REBUFFER_CHAIN) $(ECO_WEAK_BUFFERS) $(ECO_MACRO_OUTPUT_FRACTION) $(ECO_MACRO_OUTPUT_BUFFER) $(ECO_BUFFER_SIZES) $(ECO_SLEW_SPLIT_BUFFER))

$(BUILD)/9_clock/$(DESIGN).odb: $(BUILD)/9_clock/inputs.hash
	@rm -rf $(BUILD)/9_clock/sinks $(BUILD)/9_clock/eco.rpt $(BUILD)/9_clock/round*
	@mkdir -p $(BUILD)/9_clock/sinks
	$(call run,clock sinks,env INPUT=$(BUILD)/8_eco/$(DESIGN).odb OUTPUT=$(BUILD)/9_clock/sinks/$(DESIGN).odb STAGE_DIR=$(BUILD)/9_clock/sinks \
	  RCX_RULES=$(RCX_RULES) DPL_MAX_DISPLACEMENT="$(ECO_MAX_DISPLACEMENT)" $(OPENROAD) -exit -no_init -threads $(THREADS) flow/clock_sinks.tcl,$(BUILD)/9_clock/sinks/demosaic)
	@grep "^clock sinks:" $(BUILD)/9_clock/sinks/demosaic.log
	$(call eco_rounds,$(BUILD)/9_clock/sinks/$(DESIGN).odb,$(BUILD)/9_clock,$@)

# final database, netlists and GDS
final: $(BUILD)/final/$(DESIGN).gds
FINAL_INPUT ?= $(BUILD)/9_clock/$(DESIGN).odb
$(BUILD)/final/$(DESIGN).gds: $(FINAL_INPUT) flow/final.tcl flow/stream.py
	$(call run,final views,env INPUT=$< STAGE_DIR=$(BUILD)/final $(OPENROAD) -exit -no_init flow/final.tcl,$(BUILD)/final/final)
	$(call run,gds,klayout -zz -r flow/stream.py -rd def_file=$(BUILD)/final/$(DESIGN).def \
	  -rd lefs="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" -rd layer_map=$(PLATFORM)/sg13g2.map -rd top=$(DESIGN) \
	  -rd gds_files="$(PLATFORM)/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(SRAM_KIT)/gds/$(macro).gds)" \
	  -rd output=$@,$(BUILD)/final/stream)
	@grep -q "^stream: .* cells$$" $(BUILD)/final/stream.log || { tail -5 $(BUILD)/final/stream.log; rm -f $@; exit 1; }

# global route, for congestion only
$(BUILD)/5_place/congestion.rpt: $(BUILD)/5_place/$(DESIGN).odb flow/global_route.tcl
	$(call run,global route,env INPUT=$< STAGE_DIR=$(BUILD)/5_place \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) flow/global_route.tcl)

# hand-off views
VIEWS := $(BUILD)/views
VIEWS_INPUT ?= $(BUILD)/final/$(DESIGN).odb
VIEWS_GDS ?= $(BUILD)/final/$(DESIGN).gds
VIEWS_PARASITICS ?= extracted
STA ?= sta
UPF := upf/$(DESIGN).upf

VIEW_MODES := func pyroff shift
VIEW_LIBS := $(foreach state,on off,$(foreach corner,slow fast,$(VIEWS)/$(DESIGN)_$(state)_$(corner).lib))
VIEW_CORNER_SPEFS := $(VIEWS)/$(DESIGN)_slow.spef $(VIEWS)/$(DESIGN)_fast.spef
VIEW_FILES := $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_pins.txt $(VIEW_LIBS) $(VIEW_LIBS:.lib=.netlist_slack.txt) $(VIEWS)/$(DESIGN).upf \
  $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_pg.v $(VIEWS)/$(DESIGN).spef $(VIEW_CORNER_SPEFS) $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc)
VIEW_CHECKS := $(VIEWS)/$(DESIGN).lef.checked $(VIEWS)/$(DESIGN).lef_gds.checked $(VIEWS)/$(DESIGN).v.checked $(VIEW_LIBS:.lib=_check.txt) \
  $(VIEWS)/$(DESIGN)_off_slow.offstate.checked $(VIEWS)/$(DESIGN)_off_fast.offstate.checked $(VIEWS)/$(DESIGN).upf.checked \
  $(VIEW_CORNER_SPEFS:=.checked) $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc.checked)
VIEW_SESSION = env INPUT=$(VIEWS_INPUT) PARASITICS=$(VIEWS_PARASITICS) SPEF=$(VIEWS)/$(DESIGN).spef \
  SPEF_SLOW=$(VIEWS)/$(DESIGN)_slow.spef SPEF_FAST=$(VIEWS)/$(DESIGN)_fast.spef
VIEW_COMMON := flow/views_common.tcl flow/common.tcl

views: $(VIEW_FILES) $(VIEW_CHECKS)

# the final stage writes its database along with the GDS
$(BUILD)/final/$(DESIGN).odb: $(BUILD)/final/$(DESIGN).gds

$(VIEWS)/$(DESIGN)_pins.txt: $(VIEWS_INPUT) flow/views_pins.tcl
	$(call run,pin order,env INPUT=$< OUTPUT=$@ $(OPENROAD) -exit -no_init flow/views_pins.tcl)

$(VIEWS)/$(DESIGN).lef: $(VIEWS_INPUT) flow/views_lef.tcl
	$(call run,abstract,env INPUT=$< OUTPUT=$@ $(OPENROAD) -exit -no_init flow/views_lef.tcl,$(VIEWS)/lef)

$(VIEWS)/$(DESIGN).lef.checked: $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_pins.txt flow/views_lef_check.tcl flow/views_pin_order.tcl
	$(call run,abstract check,env LEF=$< PINS=$(VIEWS)/$(DESIGN)_pins.txt $(OPENROAD) -exit -no_init flow/views_lef_check.tcl,$(VIEWS)/lef_check)
	@touch $@

# the abstract against the layout: outline, pin shapes and labels, keep-out
$(VIEWS)/$(DESIGN).lef_gds.checked: $(VIEWS)/$(DESIGN).lef $(VIEWS_GDS) flow/views_lef_gds.py
	$(call run,abstract against the layout,klayout -zz -r flow/views_lef_gds.py -rd lef=$< -rd gds=$(VIEWS_GDS) \
	  -rd layer_map=$(PLATFORM)/sg13g2.map -rd top=$(DESIGN),$(VIEWS)/lef_gds)
	@grep -q "^PASS" $(VIEWS)/lef_gds.log || { tail -20 $(VIEWS)/lef_gds.log; exit 1; }
	@touch $@

# power intent, read back against the database
$(VIEWS)/$(DESIGN).upf: $(UPF)
	@mkdir -p $(dir $@)
	cp $< $@

$(VIEWS)/$(DESIGN).upf.checked: $(VIEWS)/$(DESIGN).upf $(VIEWS_INPUT) flow/views_upf_check.tcl
	$(call run,power intent check,env INPUT=$(VIEWS_INPUT) UPF=$< $(OPENROAD) -exit -no_init flow/views_upf_check.tcl,$(VIEWS)/upf_check)
	@touch $@

$(VIEWS)/$(DESIGN).v: $(VIEWS_INPUT) flow/views_netlist.tcl
	$(call run,netlist,env INPUT=$< STAGE_DIR=$(VIEWS) $(OPENROAD) -exit -no_init flow/views_netlist.tcl,$(VIEWS)/netlist)
$(VIEWS)/$(DESIGN)_pg.v: $(VIEWS)/$(DESIGN).v

$(VIEWS)/$(DESIGN).v.checked: $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_pins.txt flow/views_netlist_check.tcl flow/views_pin_order.tcl
	$(call run,netlist check,env NETLIST=$< PINS=$(VIEWS)/$(DESIGN)_pins.txt $(OPENROAD) -exit -no_init flow/views_netlist_check.tcl,$(VIEWS)/netlist_check)
	@touch $@

$(VIEWS)/$(DESIGN).spef: $(VIEWS_INPUT) flow/views_spef.tcl $(VIEW_COMMON) $(KIT_FILES)
	$(call run,parasitics,$(VIEW_SESSION) OUTPUT=$@ $(OPENROAD) -exit -no_init -threads $(THREADS) flow/views_spef.tcl,$(VIEWS)/spef)
$(VIEW_CORNER_SPEFS): $(VIEWS)/$(DESIGN).spef

# corner parasitics against the nominal extraction, and against a sign-off
# run's own extraction when SIGNOFF_PARASITICS names its folder
SIGNOFF_PARASITICS ?=
SIGNOFF_CORNER_slow := slow_1p08V_125C
SIGNOFF_CORNER_fast := fast_1p32V_m40C
RC_FACTOR_slow := $(RC_SLOW_FACTOR)
RC_FACTOR_fast := $(RC_FAST_FACTOR)
$(VIEWS)/$(DESIGN)_%.spef.checked: $(VIEWS)/$(DESIGN)_%.spef flow/views_spef_check.py
	$(call run,parasitics check $*,$(PYTHON_EXE) flow/views_spef_check.py $(VIEWS)/$(DESIGN).spef $* $< $(RC_FACTOR_$*) \
	  $(if $(SIGNOFF_PARASITICS),--reference $(SIGNOFF_PARASITICS)/$(SIGNOFF_CORNER_$*).spef),$(VIEWS)/$(DESIGN)_$*_spef_check)
	@touch $@

# timing models, pyramid on (func) and off (pyroff), one corner per session;
# their checks and clock-to-output values are then set from the netlist's
# own paths at that corner
VIEW_LIBERTY := flow/views_liberty.tcl flow/views_liberty_ports.py $(VIEW_COMMON)
define timing_model
	$(call run,timing model $(1) $*,$(VIEW_SESSION) MODE=$(2) CORNER=$* CONSTRAINTS=$(VIEWS)/$(DESIGN)_$(2).sdc OUTPUT=$@ \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) flow/views_liberty.tcl)
	$(call run,timing model $(1) $* from the netlist,$(PYTHON_EXE) flow/views_liberty_ports.py $@ \
	  $(basename $@).netlist.txt $(basename $@).budgets.raw.sdc $(basename $@).budgets.sdc,$(basename $@)_ports)
endef
$(VIEWS)/$(DESIGN)_on_%.lib: $(VIEWS)/$(DESIGN)_%.spef $(VIEWS)/$(DESIGN)_func.sdc $(VIEW_LIBERTY)
	$(call timing_model,on,func)
$(VIEWS)/$(DESIGN)_off_%.lib: $(VIEWS)/$(DESIGN)_%.spef $(VIEWS)/$(DESIGN)_pyroff.sdc $(VIEW_LIBERTY)
	$(call timing_model,off,pyroff)

# port slack of the netlist view with the corner's SPEF and the mode's
# constraints, in OpenSTA apart from the sessions that wrote the models
define port_slack
	$(call run,netlist port slack $(1) $*,$(VIEW_SESSION) CORNER=$* MODE=$(2) NETLIST=$(VIEWS)/$(DESIGN).v NETLIST_PG=$(VIEWS)/$(DESIGN)_pg.v \
	  CONSTRAINTS=$(VIEWS)/$(DESIGN)_$(2).sdc OUTPUT=$@ $(STA) -no_init -exit flow/views_port_slack.tcl)
endef
VIEW_PORT_SLACK = $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_%.spef flow/views_port_slack.tcl
$(VIEWS)/$(DESIGN)_on_%.netlist_slack.txt: $(VIEWS)/$(DESIGN)_func.sdc $(VIEW_PORT_SLACK)
	$(call port_slack,on,func)
$(VIEWS)/$(DESIGN)_off_%.netlist_slack.txt: $(VIEWS)/$(DESIGN)_pyroff.sdc $(VIEW_PORT_SLACK)
	$(call port_slack,off,pyroff)

# Each model is read by OpenSTA with the kit's cells of its corner and the
# port budgets of its mode, and must give the netlist's slack at every port
# within LIBERTY_TOLERANCE ns.
LIBERTY_TOLERANCE := 0.020
CELL_LIBERTY_slow := $(LIB_SLOW)
CELL_LIBERTY_fast := $(LIB_FAST)
$(VIEWS)/$(DESIGN)_%_check.txt: $(VIEWS)/$(DESIGN)_%.lib $(VIEWS)/$(DESIGN)_%.netlist_slack.txt $(VIEWS)/$(DESIGN)_pins.txt \
  flow/views_liberty_check.tcl flow/views_pin_order.tcl
	$(call run,timing model check $*,env LIBERTY=$< PINS=$(VIEWS)/$(DESIGN)_pins.txt TOLERANCE=$(LIBERTY_TOLERANCE) \
	  CELL_LIBERTY=$(CELL_LIBERTY_$(lastword $(subst _, ,$*))) BUDGETS=$(basename $<).budgets.sdc REFERENCE=$(basename $<).netlist_slack.txt \
	  $(STA) -no_init -exit flow/views_liberty_check.tcl)

# constraints per mode, read back against the source
$(VIEWS)/$(DESIGN)_%.sdc: $(VIEWS)/$(DESIGN)_slow.spef $(SDC) flow/views_sdc.tcl $(VIEW_COMMON)
	$(call run,constraints $*,$(VIEW_SESSION) MODE=$* OUTPUT=$@ $(OPENROAD) -exit -no_init -threads $(THREADS) flow/views_sdc.tcl)

# each mode's constraints alone, read by OpenSTA with the netlist view
$(VIEWS)/$(DESIGN)_%.sdc.checked: $(VIEWS)/$(DESIGN)_%.sdc $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_slow.spef flow/views_sdc_check.tcl
	$(call run,constraints check $*,env CONSTRAINTS=$< NETLIST=$(VIEWS)/$(DESIGN).v SPEF_SLOW=$(VIEWS)/$(DESIGN)_slow.spef \
	  $(STA) -no_init -exit flow/views_sdc_check.tcl,$(VIEWS)/$(DESIGN)_$*_sdc_check)
	@touch $@

# The off-state models against the four-state simulation of the netlist
# view: their constant outputs hold the simulated values while VDD_PYR is
# off, and only ports with a path outside VDD_PYR carry arcs.
$(VIEWS)/fourstate_offon.log: $(VIEWS)/$(DESIGN).v $(wildcard tests/fourstate/*)
	@echo "four-state simulation of the netlist view"
	@tests/fourstate/run.sh --netlist $< offon > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	@mv $@.new $@

$(VIEWS)/$(DESIGN)_off_%.offstate.checked: $(VIEWS)/$(DESIGN)_off_%.lib $(VIEWS)/fourstate_offon.log $(VIEWS)/$(DESIGN)_pg.v \
  $(VIEWS)/$(DESIGN)_pyroff.sdc $(VIEWS)/$(DESIGN)_slow.spef flow/views_offstate_check.tcl
	$(call run,off-state check $*,env LIBERTY=$< SIMULATION=$(VIEWS)/fourstate_offon.log NETLIST=$(VIEWS)/$(DESIGN).v \
	  NETLIST_PG=$(VIEWS)/$(DESIGN)_pg.v SPEF_SLOW=$(VIEWS)/$(DESIGN)_slow.spef CONSTRAINTS=$(VIEWS)/$(DESIGN)_pyroff.sdc \
	  $(STA) -no_init -exit flow/views_offstate_check.tcl,$(VIEWS)/$(DESIGN)_off_$*_offstate)
	@touch $@

# the abstract's PIN sections and the pin order against release 1.2's
.PHONY: views-as-release views-as-release-fault
views-as-release: $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_pins.txt
	scripts/views_as_release.sh $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_pins.txt $(VIEWS)/as_release
views-as-release-fault: $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_pins.txt
	scripts/views_as_release.sh --fault $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_pins.txt $(VIEWS)/as_release_fault

views-faults: views
	$(VIEW_SESSION) LIBERTY_TOLERANCE=$(LIBERTY_TOLERANCE) flow/views_faults.sh $(VIEWS_INPUT) $(VIEWS) $(VIEWS)/faults $(VIEWS_GDS)

# own gate-level simulations, on the netlist view by default
SCAN_NETLIST ?= $(VIEWS)/$(DESIGN).v
SCAN_CHAIN_LOG ?= $(BUILD)/5_place/chains.log
SCAN_OUT ?= build/scan_sim
FOURSTATE_NETLIST ?= $(VIEWS)/$(DESIGN).v
FOURSTATE_MODES ?= reset offon offon_settle
FOURSTATE_OUT ?= build/fourstate_gate

.PHONY: scan-shift fourstate-gate register-hold
scan-shift:
	tests/scan/run.sh --fault --chains $(SCAN_CHAIN_LOG) --out $(SCAN_OUT) $(SCAN_NETLIST)

fourstate-gate:
	tests/fourstate/run.sh --netlist $(FOURSTATE_NETLIST) --out $(FOURSTATE_OUT) $(FOURSTATE_MODES)

# whole sign-off: the command's checks at every corner and mode, and the
# project's own scripts on the final netlist and database. Every step runs,
# and the target fails if any of them failed. The command and the own
# scripts are two targets, so that make -j2 signoff runs them side by side.
# The views' read-back checks count as one of the own scripts, so that a
# failing view does not stop the sign-off.
SIGNOFF_STATUS := $(BUILD)/signoff_status
.PHONY: signoff-command signoff-scripts
signoff: signoff-command signoff-scripts
	@cat $(SIGNOFF_STATUS)/command.txt $(SIGNOFF_STATUS)/scripts.txt > $(BUILD)/signoff_status.txt
	@cat $(BUILD)/signoff_status.txt
	@! grep -v ' 0$$' $(BUILD)/signoff_status.txt > /dev/null

signoff-command: final $(VIEW_FILES)
	@mkdir -p $(SIGNOFF_STATUS)
	@rm -f $(SIGNOFF_STATUS)/command.txt
	-signoff run signoff/$(DESIGN).toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS); echo "signoff $$?" > $(SIGNOFF_STATUS)/command.txt

signoff-scripts: final $(VIEW_FILES)
	@mkdir -p $(SIGNOFF_STATUS)
	@rm -f $(SIGNOFF_STATUS)/scripts.txt
	-$(MAKE) views; echo "views $$?" >> $(SIGNOFF_STATUS)/scripts.txt
	-$(MAKE) views-as-release; echo "views_as_release $$?" >> $(SIGNOFF_STATUS)/scripts.txt
	-$(MAKE) views-as-release-fault; echo "views_as_release_fault $$?" >> $(SIGNOFF_STATUS)/scripts.txt
	-tests/scan/run.sh --fault --chains $(SCAN_CHAIN_LOG) $(SCAN_NETLIST); echo "scan_shift $$?" >> $(SIGNOFF_STATUS)/scripts.txt
	-tests/fourstate/run.sh --netlist $(FOURSTATE_NETLIST) $(FOURSTATE_MODES); echo "fourstate_gate $$?" >> $(SIGNOFF_STATUS)/scripts.txt
	-$(MAKE) check-final; echo "floorplan_check $$?" >> $(SIGNOFF_STATUS)/scripts.txt
	-$(MAKE) clock-report; echo "clock_report $$?" >> $(SIGNOFF_STATUS)/scripts.txt
	-$(MAKE) register-hold; echo "register_hold $$?" >> $(SIGNOFF_STATUS)/scripts.txt
	-$(MAKE) ir; echo "ir_drop $$?" >> $(SIGNOFF_STATUS)/scripts.txt
	-$(MAKE) ir-faults; echo "ir_drop_faults $$?" >> $(SIGNOFF_STATUS)/scripts.txt
	-$(MAKE) antenna-strict; echo "antenna_strict $$?" >> $(SIGNOFF_STATUS)/scripts.txt
	-$(MAKE) spare-report; echo "spare_report $$?" >> $(SIGNOFF_STATUS)/scripts.txt
	-$(MAKE) spare-report-faults; echo "spare_report_faults $$?" >> $(SIGNOFF_STATUS)/scripts.txt
	-$(MAKE) domain-drc; echo "domain_drc $$?" >> $(SIGNOFF_STATUS)/scripts.txt
	-$(MAKE) domain-drc-fault; echo "domain_drc_fault $$?" >> $(SIGNOFF_STATUS)/scripts.txt

# hold slack of the sequencer's state and count registers at the fast
# corner in func, on the netlist view
HOLD_REGISTERS ?= u_power_sequencer\.(count|state).*
register-hold: $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_fast.spef $(VIEWS)/$(DESIGN)_func.sdc
	env NETLIST=$(VIEWS)/$(DESIGN).v SPEF=$(VIEWS)/$(DESIGN)_fast.spef CONSTRAINTS=$(VIEWS)/$(DESIGN)_func.sdc PATTERN='$(HOLD_REGISTERS)' \
	  $(STA) -no_init -exit scripts/register_hold.tcl

check-final: $(BUILD)/final/$(DESIGN).gds
	$(OPENROAD) -exit -no_init -threads $(THREADS) -python scripts/check_floorplan.py $(BUILD)/final/$(DESIGN).odb

clock-report: $(BUILD)/final/$(DESIGN).gds $(VIEW_CORNER_SPEFS)
	for corner in slow fast; do \
	  env INPUT=$(BUILD)/final/$(DESIGN).odb CORNER=$$corner SPEF=$(VIEWS)/$(DESIGN)_$$corner.spef REPORT=$(BUILD)/final/clocks_$$corner.rpt \
	    $(OPENROAD) -exit -no_init scripts/clock_report.tcl > $(BUILD)/final/clocks_$$corner.log 2>&1 || exit 1; \
	  cat $(BUILD)/final/clocks_$$corner.rpt; \
	done

# hold buffers of the clock tree stage by endpoint class, and the trees' arrivals
HOLD_INPUT ?= $(BUILD)/6_cts/$(DESIGN).odb
HOLD_BEFORE ?= $(BUILD)/6_cts/tree.odb
HOLD_REPORT ?= $(BUILD)/6_cts/hold_classes.rpt
hold-classes:
	env INPUT=$(HOLD_INPUT) BEFORE=$(HOLD_BEFORE) REPORT=$(HOLD_REPORT) \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/hold_classes.tcl > $(basename $(HOLD_REPORT)).log 2>&1 || { tail -20 $(basename $(HOLD_REPORT)).log; exit 1; }
	@cat $(HOLD_REPORT)

# ten worst setup paths of each mode at the slow corner and ten worst hold
# paths at the fast corner, on the netlist view with the corner's SPEF
worst-paths: $(VIEWS)/$(DESIGN).v $(VIEW_CORNER_SPEFS) $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc)
	for mode in $(VIEW_MODES); do for corner in slow fast; do \
	  env CORNER=$$corner MODE=$$mode NETLIST=$(VIEWS)/$(DESIGN).v SPEF=$(VIEWS)/$(DESIGN)_$$corner.spef \
	    CONSTRAINTS=$(VIEWS)/$(DESIGN)_$$mode.sdc OUTPUT=$(BUILD)/final/worst_$${mode}_$$corner.txt \
	    $(STA) -no_init -exit scripts/worst_paths.tcl > $(BUILD)/final/worst_$${mode}_$$corner.log 2>&1 || exit 1; \
	  ! grep -m3 'not found' $(BUILD)/final/worst_$${mode}_$$corner.log || exit 1; \
	  cat $(BUILD)/final/worst_$${mode}_$$corner.txt; \
	done; done

# Static drop of each rail fed only at the chip's five TopMetal2 taps, at
# the workload power and at 1.25 times it. Each tap covers the strap width.
IR_INPUT ?= $(BUILD)/final/$(DESIGN).odb
IR_NETLIST ?= $(BUILD)/final/$(DESIGN).v
IR_SESSION = env TAP_SIZE=$(PDN_STRAP_WIDTH)

ir: $(IR_INPUT) scripts/ir_drop.sh scripts/ir_drop.tcl scripts/ir_drop.py scripts/ir_trace.sv
	$(IR_SESSION) scripts/ir_drop.sh $(IR_INPUT) $(IR_NETLIST) $(BUILD)/ir

ir-faults: $(IR_INPUT)
	$(IR_SESSION) scripts/ir_drop.sh --fault $(IR_INPUT) $(IR_NETLIST) $(BUILD)/ir

# antenna rules on the final GDS with the memories' layout, each net judged
# without the diodes that only a higher metal joins
antenna-strict: $(BUILD)/final/$(DESIGN).gds
	scripts/antenna_strict.sh $(BUILD)/final/$(DESIGN).gds $(BUILD)/antenna
antenna-strict-faults: $(BUILD)/final/$(DESIGN).gds
	scripts/antenna_strict.sh --fault $(BUILD)/final/$(DESIGN).gds $(BUILD)/antenna

# OpenROAD's antenna ratios of the SRAM inputs against the kit deck's on the
# final GDS, for every gate at a cumulative ratio of ANTENNA_COMPARE_LIMIT or
# more; the fault leaves out each input's internal ratio
ANTENNA_COMPARE_LIMIT ?= 50
ANTENNA_COMPARE := $(BUILD)/antenna_compare
antenna-compare-inputs: $(BUILD)/final/$(DESIGN).gds
	scripts/antenna_strict.sh --limit $(ANTENNA_COMPARE_LIMIT) $(BUILD)/final/$(DESIGN).gds $(ANTENNA_COMPARE)
	env INPUT=$(BUILD)/final/$(DESIGN).odb OUTPUT=$(ANTENNA_COMPARE) $(OPENROAD) -exit -no_init scripts/antenna_report.tcl > $(ANTENNA_COMPARE)/report.log 2>&1 || { tail -5 $(ANTENNA_COMPARE)/report.log; exit 1; }
antenna-compare: antenna-compare-inputs
	$(PYTHON_EXE) scripts/antenna_sram_compare.py $(ANTENNA_COMPARE)/antenna_openroad.rpt $(ANTENNA_COMPARE)/macros.txt $(ANTENNA_COMPARE)/antenna_limit.lyrdb $(MACRO_LEFS)
antenna-compare-fault: antenna-compare-inputs
	! $(PYTHON_EXE) scripts/antenna_sram_compare.py --fault $(ANTENNA_COMPARE)/antenna_openroad.rpt $(ANTENNA_COMPARE)/macros.txt $(ANTENNA_COMPARE)/antenna_limit.lyrdb $(MACRO_LEFS)

# The two supplies' wells over the whole die, and the kit's main and extra
# rules on windows where the supplies meet. The fault puts a fill cell at an
# always-on row's end 1.44 um short of the fence, which must fail NW.b1.
DOMAIN_DRC_JOBS ?= 4
domain-drc: $(BUILD)/final/$(DESIGN).gds
	$(PYTHON_EXE) scripts/domain_drc.py --jobs $(DOMAIN_DRC_JOBS) $< $(BUILD)/final/$(DESIGN).def $(BUILD)/domain_drc
domain-drc-fault: $(BUILD)/final/$(DESIGN).gds
	@mkdir -p $(BUILD)/domain_drc_fault
	$(PYTHON_EXE) scripts/domain_drc.py --fault --jobs $(DOMAIN_DRC_JOBS) $< $(BUILD)/final/$(DESIGN).def $(BUILD)/domain_drc_fault \
	  > $(BUILD)/domain_drc_fault/result.log 2>&1; test $$? -eq 1
	@cat $(BUILD)/domain_drc_fault/result.log
	@grep -q "^FAIL wells by supply: .*NW.b1" $(BUILD)/domain_drc_fault/result.log

# the kit's fill over the final GDS as the chip's fill would place it, with
# the kit's density deck before and after
fill-density: $(BUILD)/final/$(DESIGN).gds
	scripts/fill_density.sh $(BUILD)/final/$(DESIGN).gds $(BUILD)/final/$(DESIGN).def $(BUILD)/fill
fill-density-faults: $(BUILD)/final/$(DESIGN).gds
	scripts/fill_density.sh --fault $(BUILD)/final/$(DESIGN).gds $(BUILD)/final/$(DESIGN).def $(BUILD)/fill_fault

# spare cells of the final database, or of SPARE_INPUT
SPARE_INPUT ?= $(BUILD)/final/$(DESIGN).odb
spare-report: $(SPARE_INPUT)
	env INPUT=$(SPARE_INPUT) $(OPENROAD) -exit -no_init -python scripts/spare_report.py
spare-report-faults: $(SPARE_INPUT)
	env INPUT=$(SPARE_INPUT) $(OPENROAD) -exit -no_init -python scripts/spare_report.py --fault

# layout picture of the final GDS
layout-picture: $(BUILD)/final/layout.png
$(BUILD)/final/layout.png: $(BUILD)/final/$(DESIGN).gds flow/layout_picture.py
	$(call run,layout picture,klayout -zz -r flow/layout_picture.py -rd gds=$< -rd layers=$(PLATFORM)/sg13g2.lyp \
	  -rd output=$@,$(BUILD)/final/layout_picture)

# placement picture
picture: $(BUILD)/5_place/place.png
$(BUILD)/5_place/place.png: $(BUILD)/5_place/$(DESIGN).odb flow/picture.py
	@echo 'read_db $<' > $(BUILD)/5_place/write_def.tcl
	@echo 'write_def $(BUILD)/5_place/$(DESIGN).def' >> $(BUILD)/5_place/write_def.tcl
	$(call run,placement DEF,$(OPENROAD) -exit -no_init $(BUILD)/5_place/write_def.tcl,$(BUILD)/5_place/write_def)
	$(call run,picture,klayout -zz -r flow/picture.py -rd def_file=$(BUILD)/5_place/$(DESIGN).def \
	  -rd lefs="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" -rd output=$@,$(BUILD)/5_place/picture)

# checks
check: $(BUILD)/5_place/$(DESIGN).odb
	$(OPENROAD) -exit -no_init -threads $(THREADS) -python scripts/check_floorplan.py $<

ci: $(BUILD)/5_place/$(DESIGN).odb
	env INPUT=$< STAGE_DIR=$(BUILD)/5_place $(OPENROAD) -exit -no_init -threads $(THREADS) flow/ci_checks.tcl
	$(OPENROAD) -exit -no_init -threads $(THREADS) -python scripts/check_floorplan.py $<

faults: $(BUILD)/5_place/$(DESIGN).odb
	@scripts/run_faults.sh $< $(BUILD)/faults

# placed netlist for the gate-level checks
placed-netlist: $(BUILD)/5_place/$(DESIGN).v
$(BUILD)/5_place/$(DESIGN).v: $(BUILD)/5_place/$(DESIGN).odb
	@echo 'read_db $<' > $(BUILD)/5_place/write_netlist.tcl
	@echo 'write_verilog $@' >> $(BUILD)/5_place/write_netlist.tcl
	$(call run,placed netlist,$(OPENROAD) -exit -no_init $(BUILD)/5_place/write_netlist.tcl,$(BUILD)/5_place/write_netlist)

# the checks that CI runs, in order of their cost
ci-check:
	python3 -m pytest -q tests/model
	tests/unit/run_datapath.sh
	tests/unit/run_pyramid.sh
	tests/unit/run_sequencer.sh --fault
	tests/unit/run_ring_reset.sh --fault
	tests/formal/run.sh --fault
	tests/fourstate/run.sh reset offon offon_settle fault
	rm -rf build/settle_fault && mkdir -p build/settle_fault && cp -r design.json rtl build/settle_fault/
	patch -s -p1 -d build/settle_fault < tests/faults/settle_wait_removed.patch
	tests/fourstate/run.sh --design build/settle_fault/design.json --out build/fourstate_settle_fault --expect-settle-failure offon_settle
	tests/standby/run.sh --fault
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_function -j $(THREADS)
	$(MAKE) ci
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/5_place/$(DESIGN).odb --out $(BUILD)/signoff_early -j $(THREADS)
	$(MAKE) faults
	$(MAKE) spare-report SPARE_INPUT=$(BUILD)/5_place/$(DESIGN).odb
	$(MAKE) spare-report-faults SPARE_INPUT=$(BUILD)/5_place/$(DESIGN).odb
	$(MAKE) placed-netlist
	tests/scan/run.sh --fault $(BUILD)/5_place/$(DESIGN).v
	tests/fourstate/run.sh --netlist $(BUILD)/5_place/$(DESIGN).v reset offon fault

clean:
	rm -rf $(BUILD)

FORCE:

.DELETE_ON_ERROR:
