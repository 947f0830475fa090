# Danville-SFE build

THREADS ?= 8
BUILD ?= build/sfe
RTL ?= $(sort $(wildcard rtl/*.sv))
FLOW_HOME ?= /opt/orfs/flow

export SFE_BUILD := $(BUILD)
OPENROAD := openroad -threads $(THREADS) -no_init -exit
STAGE := flow/run_stage.sh

# The platform overwrites DONT_USE_CELLS, so it goes on make's command line.
# DFFHQx4 has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

SETTINGS := flow/settings.tcl
CONSTRAINTS := flow/sfe_common.sdc flow/sfe_func.sdc flow/sfe_shift.sdc /opt/signoff/sdc.tcl
REPORTS := flow/report.tcl flow/picture.tcl

# The picture needs the GUI, drawn off screen
PICTURE := QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_init -gui -no_splash -exit flow/picture.tcl

.PHONY: all synth floorplan pdn taps scan gpl chains place

all: place

# ---- physical flow --------------------------------------------------------

ORFS_RESULTS := $(BUILD)/orfs/results/asap7/sfe/base

synth:
	@STAGE_INPUTS="$(RTL) flow/config.mk" STAGE_KEY="$(DONT_USE_CELLS)" \
	$(STAGE) synth $(BUILD)/1_synth.v sh -c '\
	    rm -rf $(BUILD)/orfs && \
	    $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
	        WORK_HOME=$(abspath $(BUILD))/orfs VERILOG_FILES="$(abspath $(RTL))" \
	        DONT_USE_CELLS="$(DONT_USE_CELLS)" NUM_CORES=$(THREADS) \
	        $(abspath $(ORFS_RESULTS))/1_2_yosys.v && \
	    cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/1_synth.v'

floorplan: synth
	@STAGE_INPUTS="$(BUILD)/1_synth.v flow/floorplan.tcl $(SETTINGS)" \
	$(STAGE) floorplan $(BUILD)/2_1_floorplan.odb $(OPENROAD) flow/floorplan.tcl

pdn: floorplan
	@STAGE_INPUTS="$(BUILD)/2_1_floorplan.odb flow/pdn.tcl $(SETTINGS)" \
	$(STAGE) pdn $(BUILD)/2_2_pdn.odb $(OPENROAD) flow/pdn.tcl

taps: pdn
	@STAGE_INPUTS="$(BUILD)/2_2_pdn.odb flow/taps.tcl $(SETTINGS)" \
	$(STAGE) taps $(BUILD)/2_3_taps.odb $(OPENROAD) flow/taps.tcl

scan: taps
	@STAGE_INPUTS="$(BUILD)/2_3_taps.odb flow/scan.tcl $(SETTINGS)" \
	$(STAGE) scan $(BUILD)/2_4_scan.odb $(OPENROAD) flow/scan.tcl

gpl: scan
	@STAGE_INPUTS="$(BUILD)/2_4_scan.odb flow/gpl.tcl $(SETTINGS) $(CONSTRAINTS) $(REPORTS)" \
	$(STAGE) gpl $(BUILD)/3_1_gpl.odb sh -c '\
	    $(OPENROAD) flow/gpl.tcl && PICTURE_STAGE=3_1_gpl $(PICTURE)'

chains: gpl
	@STAGE_INPUTS="$(BUILD)/3_1_gpl.odb flow/chains.tcl $(SETTINGS)" \
	$(STAGE) chains $(BUILD)/3_2_chains.odb $(OPENROAD) flow/chains.tcl

place: chains
	@STAGE_INPUTS="$(BUILD)/3_2_chains.odb flow/place.tcl $(SETTINGS) $(CONSTRAINTS) $(REPORTS)" \
	$(STAGE) place $(BUILD)/3_3_place.odb sh -c '\
	    $(OPENROAD) flow/place.tcl && PICTURE_STAGE=3_3_place $(PICTURE)'

.PHONY: cts cts_repair grt drt route eco eco2 final clock-report

cts: place
	@STAGE_INPUTS="$(BUILD)/3_3_place.odb flow/cts.tcl $(SETTINGS) $(CONSTRAINTS) $(REPORTS)" \
	$(STAGE) cts $(BUILD)/4_1_cts.odb $(OPENROAD) flow/cts.tcl

cts_repair: cts
	@STAGE_INPUTS="$(BUILD)/4_1_cts.odb flow/cts_repair.tcl flow/restitch.tcl $(SETTINGS) $(CONSTRAINTS) $(REPORTS)" \
	$(STAGE) cts_repair $(BUILD)/4_2_repair.odb $(OPENROAD) flow/cts_repair.tcl

# Global and detailed routing share one script, stopped after the first part
# by ROUTE_STEP
grt: cts_repair
	@STAGE_INPUTS="$(BUILD)/4_2_repair.odb flow/route.tcl $(SETTINGS) $(CONSTRAINTS)" \
	$(STAGE) grt $(BUILD)/5_1_grt.odb env ROUTE_STEP=global $(OPENROAD) flow/route.tcl

drt: grt
	@STAGE_INPUTS="$(BUILD)/5_1_grt.odb flow/route.tcl $(SETTINGS) $(CONSTRAINTS)" \
	$(STAGE) drt $(BUILD)/5_2_route.odb env ROUTE_STEP=detailed $(OPENROAD) flow/route.tcl

route: drt

# Timing repair on the extracted, routed layout, and the routing of the
# changed nets. Extraction runs in sessions of its own, which write no
# database.
EXTRACT := $(OPENROAD) flow/extract.tcl

eco: route
	@STAGE_INPUTS="$(BUILD)/5_2_route.odb flow/eco.tcl flow/extract.tcl flow/spef_merge.py $(SETTINGS) $(CONSTRAINTS)" \
	$(STAGE) eco $(BUILD)/5_3_eco.odb sh -c '\
	    env EXTRACT_INPUT=$(BUILD)/5_2_route.odb EXTRACT_SPEF=$(BUILD)/5_3_eco.before.spef \
	        EXTRACT_REPORT=5_3_eco.before $(EXTRACT) && \
	    $(OPENROAD) flow/eco.tcl'

# The second round repairs timing on the first round's result with its wires
# extracted again, without clock changes
eco2: eco
	@STAGE_INPUTS="$(BUILD)/5_3_eco.odb flow/eco.tcl flow/extract.tcl flow/spef_merge.py $(SETTINGS) $(CONSTRAINTS)" \
	$(STAGE) eco2 $(BUILD)/5_4_eco2.odb sh -c '\
	    env EXTRACT_INPUT=$(BUILD)/5_3_eco.odb EXTRACT_SPEF=$(BUILD)/5_4_eco2.before.spef \
	        EXTRACT_REPORT=5_4_eco2.before $(EXTRACT) && \
	    env ECO_INPUT=$(BUILD)/5_3_eco.odb ECO_NAME=5_4_eco2 ECO_CLOCK=0 $(OPENROAD) flow/eco.tcl'

final: eco2
	@STAGE_INPUTS="$(BUILD)/5_4_eco2.odb flow/final.tcl flow/extract.tcl $(SETTINGS) $(CONSTRAINTS)" \
	$(STAGE) final $(BUILD)/6_final.gds sh -c '\
	    env FINAL_INPUT=$(BUILD)/5_4_eco2.odb $(OPENROAD) flow/final.tcl && \
	    env EXTRACT_INPUT=$(BUILD)/6_final.odb EXTRACT_SPEF=$(BUILD)/6_final.spef \
	        EXTRACT_REPORT=6_final $(EXTRACT) && \
	    PICTURE_STAGE=6_final $(PICTURE)'

# Judge the tree on the final layout when there is one, else after the tree
CLOCK_LAYOUT ?= $(firstword $(wildcard $(BUILD)/6_final.odb $(BUILD)/4_2_repair.odb $(BUILD)/4_1_cts.odb))
INSERTION_LIMIT ?= 350
SKEW_LIMIT ?= 80

clock-report:
	CLOCK_LAYOUT=$(CLOCK_LAYOUT) INSERTION_LIMIT=$(INSERTION_LIMIT) SKEW_LIMIT=$(SKEW_LIMIT) \
	$(OPENROAD) scripts/clock_report.tcl

# ---- simulation -------------------------------------------------------------

.PHONY: bench latency xcheck function

bench:
	signoff run signoff/sfe.toml --only lock,design,bench -j $(THREADS) --out build/signoff/bench

function:
	signoff run signoff/sfe.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/function

latency:
	scripts/update_latency.sh

xcheck:
	scripts/reset_xcheck.sh

# ---- sign-off ---------------------------------------------------------------

.PHONY: signoff signoff-1 feed-points

M9_PITCH ?= 10.8

# Release 1.0 and 1.1: the whole flow to GDS for release 1.0 and the
# change 1 ECO on it, then the full sign-off and the project's own checks on
# both layouts, and the views of the change 1 layout. Release 1.0's sign-off
# and checks run beside the ECO, and change 1's beside its views, each pair
# with THREADS threads:
# neither of a pair reads what the other writes, and the two --record runs
# come one after the other. A background job's output goes to its log under
# build/signoff_logs and is printed when it ends.
signoff-1: final
	SFE_DB=$(BUILD)/6_final.odb FEEDS_OUT=$(BUILD)/sfe.feeds.toml M9_PITCH=$(M9_PITCH) \
	    $(OPENROAD) scripts/feed_points.tcl
	@mkdir -p build/signoff_logs; status=0; \
	echo "signoff: release 1.0's sign-off and checks beside make change1, log in build/signoff_logs/sfe_all.log"; \
	THREADS=$(THREADS) SFE_BUILD=$(BUILD) scripts/signoff.sh > build/signoff_logs/sfe_all.log 2>&1 & base=$$!; \
	eco=0; $(MAKE) change1 THREADS=$(THREADS) || eco=1; \
	wait $$base || status=1; \
	echo "signoff: === release 1.0"; cat build/signoff_logs/sfe_all.log; \
	[ $$eco = 0 ] || { echo "signoff: make change1 failed, so change 1 is not signed off"; exit 1; }; \
	SFE_DB=$(CHANGE1)/6_final.odb FEEDS_OUT=$(CHANGE1)/sfe.feeds.toml M9_PITCH=$(M9_PITCH) \
	    $(OPENROAD) scripts/feed_points.tcl || exit 1; \
	echo "signoff: change 1's views beside its sign-off and checks, log in build/signoff_logs/views_change1.log"; \
	$(MAKE) views VIEWS_BUILD=$(CHANGE1) THREADS=$(THREADS) > build/signoff_logs/views_change1.log 2>&1 & views=$$!; \
	THREADS=$(THREADS) SFE_BUILD=$(CHANGE1) SIGNOFF_CONFIG=signoff/sfe_change1.toml \
	    DESIGN_JSON=$(CHANGE1)/src/design.json CHECK_WORK=$(CHANGE1)/checks \
	    SIGNOFF_LOGS=build/signoff_logs/sfe_change1 scripts/signoff.sh || status=1; \
	wait $$views || status=1; \
	echo "signoff: === views of change 1"; cat build/signoff_logs/views_change1.log; \
	exit $$status

# Pin table of the integration notes, written from the final layout into the
# committed doc/pins.rst
.PHONY: pin-table
pin-table:
	SFE_DB=$(BUILD)/6_final.odb $(OPENROAD) scripts/pin_table.tcl

# Feed points of the IR analysis at the chip's M9 pitch, written into the
# committed signoff/sfe.feeds.toml

feed-points: pdn
	SFE_DB=$(BUILD)/2_2_pdn.odb M9_PITCH=$(M9_PITCH) $(OPENROAD) scripts/feed_points.tcl

# ---- continuous integration -------------------------------------------------

.PHONY: ci check-floorplan early

ci:
	THREADS=$(THREADS) scripts/ci.sh

check-floorplan: place
	$(OPENROAD) scripts/check_floorplan.tcl

early: place
	signoff run signoff/sfe.toml --early $(BUILD)/3_3_place.odb -j $(THREADS) --out build/signoff/early


# ---- change 1: functional ECO on release 1.0 --------------------------------

CHANGE1 ?= build/change1
ECO1 := env SFE_BUILD=$(CHANGE1) ECO_OUT=$(CHANGE1) ECO_CONE=$(CHANGE1)/cone.txt
ECO1_PICTURE := QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_init -gui -no_splash -exit

.PHONY: change1-sources change1-synth change1-cone change1-patch change1-route change1-extract \
	change1-repair change1-reroute change1-clean change1

# Patched copy of the sources under build/, never in the checkout
change1-sources:
	eco/change1/sources.sh $(CHANGE1)/src

# Synthesis of the patched copy with the release's settings
change1-synth: change1-sources
	$(MAKE) synth BUILD=$(CHANGE1) THREADS=$(THREADS) RTL="$$(echo $(CHANGE1)/src/rtl/*.sv)"

# Fan-in cones of the changed registers in the patched netlist
change1-cone: change1-synth
	@STAGE_INPUTS="$(CHANGE1)/1_synth.v eco/change1/cone.tcl $(SETTINGS)" \
	$(STAGE) change1_cone $(CHANGE1)/cone.txt env SFE_BUILD=$(CHANGE1) CONE_NETLIST=$(CHANGE1)/1_synth.v \
	    CONE_OUTPUT=$(CHANGE1)/cone.txt $(OPENROAD) eco/change1/cone.tcl

# The cones copied into the routed release database and placed
change1-patch: change1-cone final
	@STAGE_INPUTS="$(BUILD)/6_final.odb $(CHANGE1)/cone.txt eco/change1/patch.tcl eco/change1/edit.tcl $(SETTINGS)" \
	$(STAGE) change1_patch $(CHANGE1)/patch_placed.def $(ECO1) ECO_START=$(BUILD)/6_final.odb $(OPENROAD) eco/change1/patch.tcl

# Each round routes its changed nets in a scratch session beside the held
# wiring of every other net, and splices the new wiring into its DEF
define eco1_route
	@STAGE_INPUTS="$(CHANGE1)/$(1)_placed.def $(CHANGE1)/$(1)_changed_nets.txt $(2) eco/change1/route.tcl eco/change1/patches.py eco/change1/splice.py eco/change1/finish.tcl eco/change1/edit.tcl $(SETTINGS)" \
	$(STAGE) change1_$(1)_route $(CHANGE1)/$(1)_routed.odb sh -c '\
	    python3 eco/change1/patches.py $(CHANGE1)/$(1)_placed.def $(CHANGE1)/$(1)_patches.txt && \
	    $(ECO1) ECO_ROUND=$(1) $(OPENROAD) eco/change1/route.tcl && \
	    python3 eco/change1/splice.py $(CHANGE1)/$(1)_placed.def $(CHANGE1)/$(1)_routed.def \
	        $(CHANGE1)/$(1)_rerouted_nets.txt $(CHANGE1)/$(1)_spliced.def && \
	    $(ECO1) ECO_ROUND=$(1) $(OPENROAD) eco/change1/finish.tcl'
endef

change1-route: change1-patch
	$(call eco1_route,patch)

change1-extract: change1-route
	@STAGE_INPUTS="$(CHANGE1)/patch_routed.odb flow/extract.tcl $(SETTINGS) $(CONSTRAINTS)" \
	$(STAGE) change1_extract $(CHANGE1)/patch_routed.spef env SFE_BUILD=$(CHANGE1) EXTRACT_INPUT=$(CHANGE1)/patch_routed.odb \
	    EXTRACT_SPEF=$(CHANGE1)/patch_routed.spef EXTRACT_REPORT=patch_routed $(EXTRACT)

# Repair of the changed cone alone on its extracted wires, then its route
change1-repair: change1-extract
	@STAGE_INPUTS="$(CHANGE1)/patch_routed.odb $(CHANGE1)/patch_routed.spef $(CHANGE1)/patch_changed_nets.txt $(CHANGE1)/patch_rerouted_nets.txt eco/change1/repair.tcl eco/change1/edit.tcl $(SETTINGS) $(CONSTRAINTS)" \
	$(STAGE) change1_repair $(CHANGE1)/repair_placed.def $(ECO1) $(OPENROAD) eco/change1/repair.tcl

change1-reroute: change1-repair
	$(call eco1_route,repair)

# Spacing clean-up in two rounds. Each runs the router's rule check, routes
# again the nets of every marker that the start database does not have, and
# keeps their new routes off the marked places.
define eco1_clean
	@STAGE_INPUTS="$(CHANGE1)/$(2)_routed.odb $(CHANGE1)/start_drc.rpt $(4) $(foreach round,$(3),$(CHANGE1)/$(round)_rerouted_nets.txt) eco/change1/clean.tcl $(SETTINGS)" \
	$(STAGE) change1_$(1)_check $(CHANGE1)/$(1)_placed.def $(ECO1) ECO_ROUND=$(1) ECO_PREVIOUS=$(2) ECO_EARLIER="$(3)" \
	    $(OPENROAD) eco/change1/clean.tcl
	$(call eco1_route,$(1),$(CHANGE1)/$(1)_keepouts.txt)
endef

change1-clean: change1-reroute
	@STAGE_INPUTS="$(BUILD)/6_final.odb eco/change1/clean.tcl $(SETTINGS)" \
	$(STAGE) change1_start_check $(CHANGE1)/start_drc.rpt $(ECO1) ECO_ROUND=start ECO_START=$(BUILD)/6_final.odb \
	    $(OPENROAD) eco/change1/clean.tcl
	$(call eco1_clean,clean1,repair,patch repair)
	$(call eco1_clean,clean2,clean1,patch repair clean1,$(CHANGE1)/clean1_keepouts.txt)
	@STAGE_INPUTS="$(CHANGE1)/clean2_routed.odb $(CHANGE1)/start_drc.rpt eco/change1/clean.tcl $(SETTINGS)" \
	$(STAGE) change1_clean_check $(CHANGE1)/clean_markers.txt $(ECO1) ECO_ROUND=last ECO_PREVIOUS=clean2 \
	    $(OPENROAD) eco/change1/clean.tcl

# Final views, extraction, the cone's slack before and after, and pictures
change1: change1-clean
	@STAGE_INPUTS="$(CHANGE1)/clean2_routed.odb $(BUILD)/6_final.odb $(BUILD)/6_final.spef flow/final.tcl flow/extract.tcl flow/picture.tcl eco/change1/cone_timing.tcl eco/change1/picture.tcl $(SETTINGS) $(CONSTRAINTS)" \
	$(STAGE) change1_final $(CHANGE1)/6_final.gds sh -c '\
	    env SFE_BUILD=$(CHANGE1) FINAL_INPUT=$(CHANGE1)/clean2_routed.odb $(OPENROAD) flow/final.tcl && \
	    env SFE_BUILD=$(CHANGE1) EXTRACT_INPUT=$(CHANGE1)/6_final.odb EXTRACT_SPEF=$(CHANGE1)/6_final.spef \
	        EXTRACT_REPORT=6_final $(EXTRACT) && \
	    $(ECO1) TIMING_DB=$(BUILD)/6_final.odb TIMING_SPEF=$(BUILD)/6_final.spef \
	        TIMING_REPORT=$(CHANGE1)/reports/cone_before $(OPENROAD) eco/change1/cone_timing.tcl && \
	    $(ECO1) TIMING_DB=$(CHANGE1)/6_final.odb TIMING_SPEF=$(CHANGE1)/6_final.spef \
	        TIMING_REPORT=$(CHANGE1)/reports/cone_after $(OPENROAD) eco/change1/cone_timing.tcl && \
	    env SFE_BUILD=$(CHANGE1) PICTURE_STAGE=6_final $(PICTURE) && \
	    $(ECO1) $(ECO1_PICTURE) eco/change1/picture.tcl'

# ---- hand-off views ---------------------------------------------------------

include flow/views.mk

# ---- release 2.0 --------------------------------------------------------------

R2 ?= build/r2

.PHONY: r2-sources r2-synth r2-floorplan r2-pdn r2-taps r2-scan r2-gpl r2-chains r2-place

R2_OPENROAD := env SFE_BUILD=$(R2) $(OPENROAD)
R2_PICTURE := env SFE_BUILD=$(R2) $(PICTURE)
FROZEN_DEF := signoff/sfe_r2.frozen_start.def

# Release 1.1's sources with release 2.0's patches, copied under build/
r2-sources:
	rev2/sources.sh $(R2)/src

r2-synth: r2-sources
	$(MAKE) synth BUILD=$(R2) THREADS=$(THREADS) RTL="$$(echo $(R2)/src/rtl/*.sv)"

# Release 1.0's outline, rows, macro places and pins, from the frozen start
r2-floorplan: r2-synth
	@STAGE_INPUTS="$(R2)/1_synth.v flow/r2/floorplan.tcl $(FROZEN_DEF) $(SETTINGS)" \
	$(STAGE) floorplan $(R2)/2_1_floorplan.odb env FROZEN_DEF=$(FROZEN_DEF) $(R2_OPENROAD) flow/r2/floorplan.tcl

r2-pdn: r2-floorplan
	@STAGE_INPUTS="$(R2)/2_1_floorplan.odb flow/pdn.tcl $(SETTINGS)" \
	$(STAGE) pdn $(R2)/2_2_pdn.odb $(R2_OPENROAD) flow/pdn.tcl

r2-taps: r2-pdn
	@STAGE_INPUTS="$(R2)/2_2_pdn.odb flow/taps.tcl $(SETTINGS)" \
	$(STAGE) taps $(R2)/2_3_taps.odb $(R2_OPENROAD) flow/taps.tcl

# The spares go in after the scan swap, which leaves them plain flip-flops,
# and before global placement, which places around them
r2-scan: r2-taps
	@STAGE_INPUTS="$(R2)/2_3_taps.odb flow/scan.tcl flow/r2/spares.tcl $(SETTINGS)" \
	$(STAGE) scan $(R2)/2_4_scan.odb sh -c '\
	    $(R2_OPENROAD) flow/scan.tcl && $(R2_OPENROAD) flow/r2/spares.tcl'

r2-gpl: r2-scan
	@STAGE_INPUTS="$(R2)/2_4_scan.odb flow/gpl.tcl $(SETTINGS) $(CONSTRAINTS) $(REPORTS)" \
	$(STAGE) gpl $(R2)/3_1_gpl.odb sh -c '\
	    $(R2_OPENROAD) flow/gpl.tcl && PICTURE_STAGE=3_1_gpl $(R2_PICTURE)'

r2-chains: r2-gpl
	@STAGE_INPUTS="$(R2)/3_1_gpl.odb flow/chains.tcl $(SETTINGS)" \
	$(STAGE) chains $(R2)/3_2_chains.odb $(R2_OPENROAD) flow/chains.tcl

r2-place: r2-chains
	@STAGE_INPUTS="$(R2)/3_2_chains.odb flow/place.tcl $(SETTINGS) $(CONSTRAINTS) $(REPORTS)" \
	$(STAGE) place $(R2)/3_3_place.odb sh -c '\
	    $(R2_OPENROAD) flow/place.tcl && PICTURE_STAGE=3_3_place $(R2_PICTURE)'

.PHONY: r2-cts r2-cts-repair r2-grt r2-drt r2-eco r2-eco2 r2-slew r2-final r2

# Clock tree with the register-file gates hung on drivers of their own
r2-cts: r2-place
	@STAGE_INPUTS="$(R2)/3_3_place.odb flow/r2/cts.tcl $(SETTINGS) $(CONSTRAINTS) $(REPORTS)" \
	$(STAGE) cts $(R2)/4_1_cts.odb $(R2_OPENROAD) flow/r2/cts.tcl

r2-cts-repair: r2-cts
	@STAGE_INPUTS="$(R2)/4_1_cts.odb flow/cts_repair.tcl flow/restitch.tcl $(SETTINGS) $(CONSTRAINTS) $(REPORTS)" \
	$(STAGE) cts_repair $(R2)/4_2_repair.odb $(R2_OPENROAD) flow/cts_repair.tcl

r2-grt: r2-cts-repair
	@STAGE_INPUTS="$(R2)/4_2_repair.odb flow/route.tcl $(SETTINGS) $(CONSTRAINTS)" \
	$(STAGE) grt $(R2)/5_1_grt.odb env ROUTE_STEP=global $(R2_OPENROAD) flow/route.tcl

r2-drt: r2-grt
	@STAGE_INPUTS="$(R2)/5_1_grt.odb flow/route.tcl $(SETTINGS) $(CONSTRAINTS)" \
	$(STAGE) drt $(R2)/5_2_route.odb env ROUTE_STEP=detailed $(R2_OPENROAD) flow/route.tcl

R2_EXTRACT := env SFE_BUILD=$(R2) $(OPENROAD) flow/extract.tcl

r2-eco: r2-drt
	@STAGE_INPUTS="$(R2)/5_2_route.odb flow/r2/eco.tcl flow/extract.tcl flow/spef_merge.py $(SETTINGS) $(CONSTRAINTS)" \
	$(STAGE) eco $(R2)/5_3_eco.odb sh -c '\
	    env EXTRACT_INPUT=$(R2)/5_2_route.odb EXTRACT_SPEF=$(R2)/5_3_eco.before.spef \
	        EXTRACT_REPORT=5_3_eco.before $(R2_EXTRACT) && \
	    $(R2_OPENROAD) flow/r2/eco.tcl'

r2-eco2: r2-eco
	@STAGE_INPUTS="$(R2)/5_3_eco.odb flow/r2/eco.tcl flow/extract.tcl flow/spef_merge.py $(SETTINGS) $(CONSTRAINTS)" \
	$(STAGE) eco2 $(R2)/5_4_eco2.odb sh -c '\
	    env EXTRACT_INPUT=$(R2)/5_3_eco.odb EXTRACT_SPEF=$(R2)/5_4_eco2.before.spef \
	        EXTRACT_REPORT=5_4_eco2.before $(R2_EXTRACT) && \
	    env ECO_INPUT=$(R2)/5_3_eco.odb ECO_NAME=5_4_eco2 ECO_CLOCK=0 $(R2_OPENROAD) flow/r2/eco.tcl'

# Slew repair on the second round's extracted wires: each net with a pin
# within 12 ps of the 320 ps limit has its far loads moved to a copy of its
# driver, and only the changed nets are routed again. The result is
# extracted in a session of its own and must have no setup, hold or slew
# miss and no net without wires.
r2-slew: r2-eco2
	@STAGE_INPUTS="$(R2)/5_4_eco2.odb flow/r2/slew_fix.tcl flow/extract.tcl flow/spef_merge.py scripts/extract_clean.sh $(SETTINGS) $(CONSTRAINTS)" \
	$(STAGE) slew $(R2)/5_5_slew.odb sh -c '\
	    env EXTRACT_INPUT=$(R2)/5_4_eco2.odb EXTRACT_SPEF=$(R2)/5_5_slew.before.spef \
	        EXTRACT_REPORT=5_5_slew.before $(R2_EXTRACT) && \
	    $(R2_OPENROAD) flow/r2/slew_fix.tcl && \
	    env EXTRACT_INPUT=$(R2)/5_5_slew.odb EXTRACT_SPEF=$(R2)/5_5_slew.spef \
	        EXTRACT_REPORT=5_5_slew $(R2_EXTRACT) && \
	    scripts/extract_clean.sh $(R2)/reports/5_5_slew.summary.txt'

r2-final: r2-slew
	@STAGE_INPUTS="$(R2)/5_5_slew.odb flow/final.tcl flow/extract.tcl $(SETTINGS) $(CONSTRAINTS)" \
	$(STAGE) final $(R2)/6_final.gds sh -c '\
	    env FINAL_INPUT=$(R2)/5_5_slew.odb $(R2_OPENROAD) flow/final.tcl && \
	    env EXTRACT_INPUT=$(R2)/6_final.odb EXTRACT_SPEF=$(R2)/6_final.spef \
	        EXTRACT_REPORT=6_final $(R2_EXTRACT) && \
	    PICTURE_STAGE=6_final $(R2_PICTURE)'

r2: r2-final

# The hand-off views of release 2.0, as make signoff builds them
.PHONY: r2-views
r2-views:
	$(MAKE) views VIEWS_BUILD=$(R2) THREADS=$(THREADS)

# Release 1.0's and 1.1's flow inputs against their release commit, which
# shows that make signoff-1 still rebuilds them
.PHONY: release1-unchanged
release1-unchanged:
	scripts/release1_unchanged.sh da6759f

# Least register-file hold lead per corner with the gate after the common
# point (specification, Clocking)
R2_LEAD_MIN := slow -50.0 typical -16.5 fast 2.5

# Release 2.0 from synthesis to GDS, its sign-off and the project's checks
# beside the change 2 ECO on its layout, then change 2's sign-off and checks
# beside its views, each with THREADS threads. Neither of a pair reads what
# the other writes.
signoff: r2-final
	SFE_DB=$(R2)/6_final.odb FEEDS_OUT=$(R2)/sfe.feeds.toml M9_PITCH=$(M9_PITCH) \
	    $(OPENROAD) scripts/feed_points.tcl
	@mkdir -p build/signoff_logs; status=0; \
	echo "signoff: release 2.0's sign-off and checks beside make change2, log in build/signoff_logs/sfe_r2_all.log"; \
	THREADS=$(THREADS) SFE_BUILD=$(R2) SIGNOFF_CONFIG=signoff/sfe_r2.toml \
	    DESIGN_JSON=$(R2)/src/design.json CHECK_WORK=$(R2)/checks SPARE_CENSUS=1 CLOCK_PULSES=1 \
	    CLOCK_LEAD_MIN="$(R2_LEAD_MIN)" \
	    SIGNOFF_LOGS=build/signoff_logs/sfe_r2 scripts/signoff.sh > build/signoff_logs/sfe_r2_all.log 2>&1 & base=$$!; \
	eco=0; $(MAKE) change2 THREADS=$(THREADS) || eco=1; \
	wait $$base || status=1; \
	echo "signoff: === release 2.0"; cat build/signoff_logs/sfe_r2_all.log; \
	[ $$eco = 0 ] || { echo "signoff: make change2 failed, so change 2 is not signed off"; exit 1; }; \
	SFE_DB=$(CHANGE2)/6_final.odb FEEDS_OUT=$(CHANGE2)/sfe.feeds.toml M9_PITCH=$(M9_PITCH) \
	    $(OPENROAD) scripts/feed_points.tcl || exit 1; \
	echo "signoff: change 2's views beside its sign-off and checks, log in build/signoff_logs/views_change2.log"; \
	$(MAKE) views VIEWS_BUILD=$(CHANGE2) THREADS=$(THREADS) > build/signoff_logs/views_change2.log 2>&1 & views=$$!; \
	THREADS=$(THREADS) SFE_BUILD=$(CHANGE2) SIGNOFF_CONFIG=signoff/sfe_change2.toml \
	    DESIGN_JSON=$(CHANGE2)/src/design.json CHECK_WORK=$(CHANGE2)/checks SPARE_CENSUS=1 CLOCK_PULSES=1 \
	    SPARE_USED=eco/change2/assignment.txt CLOCK_LEAD_MIN="$(R2_LEAD_MIN)" \
	    SIGNOFF_LOGS=build/signoff_logs/sfe_change2 scripts/signoff.sh || status=1; \
	wait $$views || status=1; \
	echo "signoff: === views of change 2"; cat build/signoff_logs/views_change2.log; \
	exit $$status

# ---- change 2: metal-only ECO on release 2.0 ---------------------------------

# Release 2.0's flow inputs against its release commit, which shows that
# make signoff still rebuilds it
.PHONY: release2-unchanged
release2-unchanged:
	scripts/release2_unchanged.sh 9f13b50

CHANGE2 ?= build/change2
ECO2 := env SFE_BUILD=$(CHANGE2) ECO_OUT=$(CHANGE2) ECO_START=$(R2)/6_final.odb
ECO2_PICTURE := QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_init -gui -no_splash -exit
LIBERTY_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: change2-sources change2-synth change2-spares change2-assign change2-edit change2-route change2-clean change2

# Release 2.0's sources with change 2's patches, copied under build/
change2-sources:
	eco/change2/sources.sh $(CHANGE2)/src

# Synthesis of the patched copy with the release's settings, the reference of
# equiv
change2-synth: change2-sources
	$(MAKE) synth BUILD=$(CHANGE2) THREADS=$(THREADS) RTL="$$(echo $(CHANGE2)/src/rtl/*.sv)"

# Release 2.0's slack on every net, and the nets whose M1 and M2 wiring lies
# over each spare. They read release 2.0's final layout, which make r2
# builds, without depending on its targets: make signoff runs make change2
# beside release 2.0's sign-off, and r2-sources would rewrite build/r2/src
# under that sign-off.
change2-spares:
	@STAGE_INPUTS="$(R2)/6_final.odb $(R2)/6_final.spef eco/change2/timing.tcl $(SETTINGS) $(CONSTRAINTS)" \
	$(STAGE) change2_before $(CHANGE2)/reports/before.net_slack.txt $(ECO2) TIMING_DB=$(R2)/6_final.odb \
	    TIMING_SPEF=$(R2)/6_final.spef TIMING_REPORT=$(CHANGE2)/reports/before $(OPENROAD) eco/change2/timing.tcl
	@STAGE_INPUTS="$(R2)/6_final.odb $(R2)/6_final.def eco/change2/spares.tcl eco/change1/patches.py $(SETTINGS)" \
	$(STAGE) change2_spares $(CHANGE2)/spare_cover.txt sh -c '\
	    python3 eco/change1/patches.py $(R2)/6_final.def $(CHANGE2)/r2_patches.txt && \
	    $(ECO2) $(OPENROAD) eco/change2/spares.tcl'

# The gate list mapped onto free spares, the committed eco/change2/assignment.txt
change2-assign: change2-spares
	@STAGE_INPUTS="$(R2)/6_final.v $(R2)/6_final.def $(CHANGE2)/spare_cover.txt $(CHANGE2)/reports/before.net_slack.txt eco/change2/patch.txt eco/change2/assign.py" \
	$(STAGE) change2_assign $(CHANGE2)/assignment.txt python3 eco/change2/assign.py --netlist $(R2)/6_final.v \
	    --def $(R2)/6_final.def --cover $(CHANGE2)/spare_cover.txt --patch eco/change2/patch.txt \
	    --liberty $(LIBERTY_DIR) --slack $(CHANGE2)/reports/before.net_slack.txt --output $(CHANGE2)/assignment.txt

# The spares rewired on release 2.0's routed database
change2-edit: change2-assign
	@STAGE_INPUTS="$(R2)/6_final.odb $(CHANGE2)/assignment.txt eco/change2/edit.tcl $(SETTINGS)" \
	$(STAGE) change2_edit $(CHANGE2)/patch_placed.def $(ECO2) $(OPENROAD) eco/change2/edit.tcl

# The changed nets and the nets over the used spares routed in change 1's
# scratch session beside the held wiring of every other net, clock nets
# included, and spliced back
change2-route: change2-edit
	@STAGE_INPUTS="$(CHANGE2)/patch_placed.def $(CHANGE2)/patch_changed_nets.txt eco/change1/route.tcl eco/change1/patches.py eco/change1/splice.py eco/change2/finish.tcl $(SETTINGS)" \
	$(STAGE) change2_route $(CHANGE2)/patch_routed.odb sh -c '\
	    python3 eco/change1/patches.py $(CHANGE2)/patch_placed.def $(CHANGE2)/patch_patches.txt && \
	    $(ECO2) ECO_ROUND=patch $(OPENROAD) eco/change1/route.tcl && \
	    python3 eco/change1/splice.py $(CHANGE2)/patch_placed.def $(CHANGE2)/patch_routed.def \
	        $(CHANGE2)/patch_rerouted_nets.txt $(CHANGE2)/patch_spliced.def && \
	    $(ECO2) ECO_ROUND=patch $(OPENROAD) eco/change2/finish.tcl'

# Spacing clean-up with change 1's rule check: the nets of every marker
# that release 2.0's layout does not have are routed again, with keep-outs
# on the marked places above M2, and the markers left are listed
change2-clean: change2-route
	@STAGE_INPUTS="$(R2)/6_final.odb eco/change1/clean.tcl $(SETTINGS)" \
	$(STAGE) change2_start_check $(CHANGE2)/start_drc.rpt $(ECO2) ECO_ROUND=start $(OPENROAD) eco/change1/clean.tcl
	@STAGE_INPUTS="$(CHANGE2)/patch_routed.odb $(CHANGE2)/start_drc.rpt $(CHANGE2)/patch_rerouted_nets.txt eco/change1/clean.tcl $(SETTINGS)" \
	$(STAGE) change2_clean1_check $(CHANGE2)/clean1_placed.def $(ECO2) ECO_ROUND=clean1 ECO_PREVIOUS=patch \
	    ECO_EARLIER=patch $(OPENROAD) eco/change1/clean.tcl
	@STAGE_INPUTS="$(CHANGE2)/clean1_placed.def $(CHANGE2)/clean1_changed_nets.txt $(CHANGE2)/clean1_keepouts.txt eco/change1/route.tcl eco/change1/patches.py eco/change1/splice.py eco/change2/finish.tcl $(SETTINGS)" \
	$(STAGE) change2_clean1_route $(CHANGE2)/clean1_routed.odb sh -c '\
	    python3 eco/change1/patches.py $(CHANGE2)/clean1_placed.def $(CHANGE2)/clean1_patches.txt && \
	    $(ECO2) ECO_ROUND=clean1 $(OPENROAD) eco/change1/route.tcl && \
	    python3 eco/change1/splice.py $(CHANGE2)/clean1_placed.def $(CHANGE2)/clean1_routed.def \
	        $(CHANGE2)/clean1_rerouted_nets.txt $(CHANGE2)/clean1_spliced.def && \
	    $(ECO2) ECO_ROUND=clean1 $(OPENROAD) eco/change2/finish.tcl'
	@STAGE_INPUTS="$(CHANGE2)/clean1_routed.odb $(CHANGE2)/start_drc.rpt $(CHANGE2)/patch_rerouted_nets.txt $(CHANGE2)/clean1_rerouted_nets.txt eco/change1/clean.tcl $(SETTINGS)" \
	$(STAGE) change2_clean_check $(CHANGE2)/clean_markers.txt $(ECO2) ECO_ROUND=last ECO_PREVIOUS=clean1 \
	    ECO_EARLIER="patch clean1" $(OPENROAD) eco/change1/clean.tcl

# Final views, extraction, the slack of the changed paths and of every
# untouched net against release 2.0, the masks that change, and pictures
change2: change2-clean change2-synth
	@STAGE_INPUTS="$(CHANGE2)/clean1_routed.odb $(CHANGE2)/clean_markers.txt $(CHANGE2)/patch_changed_nets.txt $(CHANGE2)/clean1_changed_nets.txt $(CHANGE2)/reports/before.net_slack.txt $(R2)/6_final.gds flow/final.tcl flow/extract.tcl flow/picture.tcl eco/change2/timing.tcl eco/change2/slack_moves.py eco/change2/masks.py eco/change2/picture.tcl $(SETTINGS) $(CONSTRAINTS)" \
	$(STAGE) change2_final $(CHANGE2)/6_final.gds sh -c '\
	    env SFE_BUILD=$(CHANGE2) FINAL_INPUT=$(CHANGE2)/clean1_routed.odb $(OPENROAD) flow/final.tcl && \
	    env SFE_BUILD=$(CHANGE2) EXTRACT_INPUT=$(CHANGE2)/6_final.odb EXTRACT_SPEF=$(CHANGE2)/6_final.spef \
	        EXTRACT_REPORT=6_final $(EXTRACT) && \
	    $(ECO2) TIMING_DB=$(CHANGE2)/6_final.odb TIMING_SPEF=$(CHANGE2)/6_final.spef \
	        TIMING_REPORT=$(CHANGE2)/reports/after \
	        CHANGED_NETS="$(CHANGE2)/patch_changed_nets.txt $(CHANGE2)/clean1_changed_nets.txt" \
	        $(OPENROAD) eco/change2/timing.tcl && \
	    python3 eco/change2/slack_moves.py $(CHANGE2)/reports/before.net_slack.txt \
	        $(CHANGE2)/reports/after.net_slack.txt $(CHANGE2)/6_final.v $(CHANGE2)/reports/slack_moves.txt \
	        $(CHANGE2)/patch_changed_nets.txt $(CHANGE2)/clean1_changed_nets.txt && \
	    python3 eco/change2/masks.py $(R2)/6_final.gds $(CHANGE2)/6_final.gds $(CHANGE2)/reports/masks.txt \
	        $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp && \
	    env SFE_BUILD=$(CHANGE2) PICTURE_STAGE=6_final $(PICTURE) && \
	    $(ECO2) $(ECO2_PICTURE) eco/change2/picture.tcl'
