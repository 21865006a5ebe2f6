# Deodar-ULS physical flow rules

SHELL := /bin/bash

NUM_CORES ?= 6
NUM_QUEUES ?= $(shell sed -n "s/.*parameter int NUM_QUEUES = \([0-9]*\).*/\1/p" rtl/deodar_uls.sv)
FLOW_BUILD ?= build/flow
RTL_FILES ?= rtl/deodar_pkg.sv $(filter-out rtl/deodar_pkg.sv,$(sort $(wildcard rtl/*.sv)))

ifeq ($(FLOW_HOME),)
$(error FLOW_HOME must name the ORFS flow folder)
endif

FLOW_RESULTS = $(FLOW_BUILD)/results
FLOW_LOGS = $(FLOW_BUILD)/logs
FLOW_REPORTS = $(FLOW_BUILD)/reports
# The last of the repair rounds on the routed database
ECO_LAST = 5_8_eco_shift_typ
FLOW_TIME = /usr/bin/time -f "flow: %e s, %M KB"
FLOW_TIMING_DRIVEN ?= 0
FLOW_OPENROAD = env FLOW_BUILD=$(FLOW_BUILD) FLOW_TIMING_DRIVEN=$(FLOW_TIMING_DRIVEN) openroad -no_init -no_splash -exit -threads $(NUM_CORES)

# Synthesis through ORFS. The platform sets its own dont-use list, so the
# full list goes on the command line: DFFHQx4 has no scan twin, and RVT and
# SLVT stay out of mapping.
ORFS_WORK = $(FLOW_BUILD)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/deodar_uls/base
ORFS_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R *_ASAP7_75t_SL
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/config.mk WORK_HOME=$(ORFS_WORK) \
  NUM_CORES=$(NUM_CORES) YOSYS_MAX_THREADS=$(NUM_CORES) NUM_QUEUES=$(NUM_QUEUES) \
  RTL_FILES="$(RTL_FILES)" DONT_USE_CELLS="$(ORFS_DONT_USE)"

.PHONY: grid-repair clock-eco route-finish synth floorplan global place cts route eco final handoff flow-report final-report check-floorplan flow-clean

synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_5_scan.odb
global: $(FLOW_RESULTS)/3_1_global.odb
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
route: $(FLOW_RESULTS)/5_2_route.odb
eco: $(FLOW_RESULTS)/5_19_vt_swap.odb
final: $(FLOW_RESULTS)/final.gds
flow-report: $(FLOW_REPORTS)/timing.rpt

$(FLOW_RESULTS)/1_synth.odb: $(RTL_FILES) flow/config.mk flow/synth.tcl constraints/func.sdc
	@mkdir -p $(FLOW_RESULTS) $(FLOW_LOGS)
	@echo "flow: synthesis of $(words $(RTL_FILES)) files, NUM_QUEUES=$(NUM_QUEUES)"
	set -o pipefail; $(FLOW_TIME) $(ORFS_MAKE) synth 2>&1 | tee $(FLOW_LOGS)/1_synth.log
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_synth.v
	cp $(ORFS_WORK)/reports/asap7/deodar_uls/base/synth_stat.txt $(FLOW_LOGS)/1_synth_stat.txt
	cp $(ORFS_RESULTS)/1_synth.odb $@

# One OpenROAD session for each stage, from the database of the one before
define flow_stage
$(FLOW_RESULTS)/$(1).odb: $(FLOW_RESULTS)/$(2).odb $(3) flow/$(4).tcl flow/common.tcl constraints/func.sdc
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	@echo "flow: $(4), $(2) to $(1)"
	set -o pipefail; $(FLOW_TIME) $(FLOW_OPENROAD) flow/$(4).tcl 2>&1 | tee $(FLOW_LOGS)/$(1).log
endef

$(eval $(call flow_stage,2_1_floorplan,1_synth,,floorplan))
$(eval $(call flow_stage,2_2_macros,2_1_floorplan,,macro_place))
$(eval $(call flow_stage,2_3_pins,2_2_macros,,pin_place))
$(eval $(call flow_stage,2_4_pdn,2_3_pins,,pdn))
$(eval $(call flow_stage,2_5_scan,2_4_pdn,,scan))
$(eval $(call flow_stage,3_1_global,2_5_scan,flow/stitch.tcl,place))
$(eval $(call flow_stage,3_place,3_1_global,,legalize))
$(eval $(call flow_stage,4_1_tree,3_place,,cts))
$(eval $(call flow_stage,4_1_scan_order,4_1_tree,constraints/shift.sdc,scan_order))
$(eval $(call flow_stage,4_2_setup,4_1_scan_order,,cts_repair))

# Hold repair at the fast corner, first in the functional mode, then in shift
$(FLOW_RESULTS)/4_3_hold.odb: $(FLOW_RESULTS)/4_2_setup.odb flow/hold_repair.tcl scripts/check_density.tcl flow/common.tcl constraints/func.sdc
	@echo "flow: hold_repair, func, 4_2_setup to 4_3_hold"
	set -o pipefail; $(FLOW_TIME) env FLOW_HOLD_MODE=func FLOW_HOLD_FROM=4_2_setup FLOW_HOLD_TO=4_3_hold $(FLOW_OPENROAD) flow/hold_repair.tcl 2>&1 | tee $(FLOW_LOGS)/4_3_hold.log

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/4_3_hold.odb flow/hold_repair.tcl scripts/check_density.tcl flow/common.tcl constraints/shift.sdc
	@echo "flow: hold_repair, shift, 4_3_hold to 4_cts"
	set -o pipefail; $(FLOW_TIME) env FLOW_HOLD_MODE=shift FLOW_HOLD_FROM=4_3_hold FLOW_HOLD_TO=4_cts $(FLOW_OPENROAD) flow/hold_repair.tcl 2>&1 | tee $(FLOW_LOGS)/4_cts.log
$(eval $(call flow_stage,5_1_global_route,4_cts,,global_route))

# Detailed routing in two parts. The router's own schedule runs its first
# two iterations (0 and 1), which visit every region of the block and leave
# every net routed; after the pin repair below, that database is the routed
# stage (5_2_route) whose wires the repair rounds are timed on. One route
# finish after the repair rounds (flow/route_finish.tcl, 5_9_eco_route)
# then repairs the regions with violations in single steps that keep the
# wires, together with the repair rounds' new nets. On run r5 the router's
# whole schedule of 64 iterations took 4 h 50 min at 8 threads, of which the
# two first took 87 min (run f2: 97 min, 38,899 then 8,259 violations).
$(FLOW_RESULTS)/5_2_route_iter1.odb: $(FLOW_RESULTS)/5_1_global_route.odb flow/detail_route.tcl flow/common.tcl constraints/func.sdc
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	@echo "flow: detail_route, 5_1_global_route to 5_2_route_iter1, iterations 0 and 1"
	set -o pipefail; $(FLOW_TIME) env FLOW_ROUTE_ITERATIONS=1 FLOW_ROUTE_TO=5_2_route_iter1 $(FLOW_OPENROAD) flow/detail_route.tcl 2>&1 | tee $(FLOW_LOGS)/5_2_route_iter1.log

# Route finish stage (flow/route_finish.sh, which retries with the wires
# taken off around a pin at which the router stopped with DRT-1231).
# Arguments: stage, stage before, most repair steps
define finish_stage
$(FLOW_RESULTS)/$(1).odb: $(FLOW_RESULTS)/$(2).odb flow/route_finish.sh flow/route_finish.tcl flow/route_access.tcl flow/common.tcl
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	$(FLOW_TIME) env FLOW_OPENROAD="$(FLOW_OPENROAD)" FLOW_RESULTS=$(FLOW_RESULTS) FLOW_LOGS=$(FLOW_LOGS) flow/route_finish.sh $(2) $(1) $(3)
endef

# Pins on their tracks at their layer's width (flow/pin_repair.tcl). The
# pin placement stage drew clk_in 48 nm wide between two M5 tracks up to
# run f2, which the router could not clear and which stopped f2's first
# route finish (DRT-0206); it now draws the pin on its track, and this
# stage is kept as a guard that redraws any pin off its track.
$(FLOW_RESULTS)/5_2_route.odb: $(FLOW_RESULTS)/5_2_route_iter1.odb flow/pin_repair.tcl flow/common.tcl
	@mkdir -p $(FLOW_LOGS)
	@echo "flow: pin repair, 5_2_route_iter1 to 5_2_route"
	set -o pipefail; $(FLOW_TIME) env FLOW_PINS_FROM=5_2_route_iter1 FLOW_PINS_TO=5_2_route $(FLOW_OPENROAD) flow/pin_repair.tcl 2>&1 | tee $(FLOW_LOGS)/5_2_route.log

# Repair on the routed database (flow/eco.tcl), one round for each mode and
# corner with that corner alone loaded: slew, capacitance and setup at SS in
# the functional mode, then hold at FF, SS and TT in both modes. Each round
# times the wires from the sign-off extraction of the routed database. The
# rounds leave their changed nets with new guides, and one route finish
# after the last of them (5_9_eco_route) routes them and repairs the
# regions with violations, since a detailed route of the block takes about
# 30 minutes and 40 GB an iteration however few nets changed. A round with
# nothing to repair changes nothing. The hold rounds at FF keep 12 ps: on
# run g1 a 5 ps margin on the estimated new wires ended at -5.8 ps after
# the route finish.
ECO_PARASITICS = $(FLOW_BUILD)/eco_parasitics

# Sign-off extraction of a routed stage
$(ECO_PARASITICS)/%/parasitics/SS.spef: $(FLOW_RESULTS)/%.odb signoff/deodar_uls.toml
	@mkdir -p $(FLOW_LOGS)
	@echo "flow: sign-off extraction of $*"
	signoff run signoff/deodar_uls.toml --only parasitics -j $(NUM_CORES) -D stage=$* --out $(ECO_PARASITICS)/$* > $(FLOW_LOGS)/$*_parasitics.log 2>&1 || { cat $(FLOW_LOGS)/$*_parasitics.log; false; }

# Arguments: stage, stage before, mode, corner, repair, margin in ps, routed
# stage whose extraction the round reads, sign-off corner of that
# extraction, 1 to route, and the margin in percent under the slew and
# capacitance limits of a setup round (0 unless given)
define eco_stage
$(FLOW_RESULTS)/$(1).odb: $(FLOW_RESULTS)/$(2).odb $(ECO_PARASITICS)/$(7)/parasitics/SS.spef flow/eco.tcl flow/eco_reroute_pins.txt flow/common.tcl constraints/$(3).sdc
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	@echo "flow: eco, $(5) in $(3) at $(4), $(2) to $(1)"
	set -o pipefail; $(FLOW_TIME) env FLOW_ECO_MODE=$(3) FLOW_ECO_CORNER=$(4) FLOW_ECO_REPAIR=$(5) FLOW_ECO_MARGIN=$(6) FLOW_ECO_DESIGN_MARGIN=$(or $(10),0) \
	  FLOW_ECO_SPEF=$(ECO_PARASITICS)/$(7)/parasitics/$(8).spef FLOW_ECO_ROUTE=$(9) FLOW_ECO_FROM=$(2) FLOW_ECO_TO=$(1) \
	  $(FLOW_OPENROAD) flow/eco.tcl 2>&1 | tee $(FLOW_LOGS)/$(1).log
endef
$(eval $(call eco_stage,5_3_eco_func_slow,5_2_route,func,slow,setup,5,5_2_route,SS,0))
$(eval $(call eco_stage,5_4_eco_func_fast,5_3_eco_func_slow,func,fast,hold,12,5_2_route,FF,0))
$(eval $(call eco_stage,5_5_eco_shift_fast,5_4_eco_func_fast,shift,fast,hold,12,5_2_route,FF,0))
$(eval $(call eco_stage,5_6_eco_shift_slow,5_5_eco_shift_fast,shift,slow,hold,2,5_2_route,SS,0))
$(eval $(call eco_stage,5_7_eco_func_typ,5_6_eco_shift_slow,func,typ,hold,2,5_2_route,TT,0))
$(eval $(call eco_stage,5_8_eco_shift_typ,5_7_eco_func_typ,shift,typ,hold,2,5_2_route,TT,0))
# The route finish after the rounds stops after 20 repair steps. On run f2,
# from iteration 1's 8,259 violations, the first 20 took them to 34 in 113
# minutes at 12 threads, the last six at four times the first costs and 2 to
# 9 minutes each; what is left is reported by sign-off's routing check.
$(eval $(call finish_stage,5_9_eco_route,5_8_eco_shift_typ,20))

# Second pass of repair rounds, on the sign-off extraction of the route
# finish. The route finish moves wires that the first rounds timed: on run
# h1 it left 8 pins over the slew limit and 1 over its capacitance limit at
# SS, and hold at FF at -0.9 ps (func) and -1.8 ps (shift) at 3 endpoints,
# after the first rounds had met hold with 12 ps on new wires estimated.
# These rounds repair what the route finish left, the setup round with a
# 10% margin under the slew and capacitance limits, and their own route
# finish routes the few nets they change. A round with nothing to repair
# changes nothing, and the route finish then only checks the database.
# The setup round at SS and the hold rounds at FF keep 12 ps. Their own
# route finish moves wires too: on run rel4, with 5 ps for setup and 6 ps
# for hold, the estimates of 5.8 ps (setup) and 6.4 and 6.2 ps (hold, func
# and shift) read 1.2 ps and 2.4 ps at sign-off, below release 1.1's 5.6
# and 6.5 ps. On rel4's route finish database (run j5) the setup round
# with 12 ps estimated 11.3 ps, where 8 and 10 ps stopped at 5.8 ps on the
# same path (into u_egress_framer.slot[259]), and the hold rounds with 12
# ps estimated 12.0 ps in both modes, for 237 new, moved or resized cells
# against rel4's 89.
$(eval $(call eco_stage,5_10_eco2_func_slow,5_9_eco_route,func,slow,setup,12,5_9_eco_route,SS,0,10))
$(eval $(call eco_stage,5_11_eco2_func_fast,5_10_eco2_func_slow,func,fast,hold,12,5_9_eco_route,FF,0))
$(eval $(call eco_stage,5_12_eco2_shift_fast,5_11_eco2_func_fast,shift,fast,hold,12,5_9_eco_route,FF,0))
$(eval $(call eco_stage,5_13_eco2_shift_slow,5_12_eco2_shift_fast,shift,slow,hold,2,5_9_eco_route,SS,0))
$(eval $(call eco_stage,5_14_eco2_func_typ,5_13_eco2_shift_slow,func,typ,hold,2,5_9_eco_route,TT,0))
$(eval $(call eco_stage,5_15_eco2_shift_typ,5_14_eco2_func_typ,shift,typ,hold,2,5_9_eco_route,TT,0))

# Wires taken off around the pins in flow/route_access_pins.txt, at which a
# route finish stopped with DRT-1231 (flow/route_access.tcl), before the
# route finish of the second pass
$(FLOW_RESULTS)/5_16_pin_access.odb: $(FLOW_RESULTS)/5_15_eco2_shift_typ.odb flow/route_access.tcl flow/route_access_pins.txt flow/common.tcl
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	@echo "flow: pin access, 5_15_eco2_shift_typ to 5_16_pin_access"
	set -o pipefail; $(FLOW_TIME) env FLOW_ACCESS_FROM=5_15_eco2_shift_typ FLOW_ACCESS_TO=5_16_pin_access $(FLOW_OPENROAD) flow/route_access.tcl 2>&1 | tee $(FLOW_LOGS)/5_16_pin_access.log
$(eval $(call finish_stage,5_17_eco2_route,5_16_pin_access,20))

# Split of slow clock leaf nets on the second route finish
# (flow/clock_leaf.tcl): every leaf net with a register clock pin over
# LEAF_LIMIT ps at TT on the sign-off extraction of 5_17_eco2_route gets a
# copy of its driver, a tree buffer or a divided clock's gate, for the half
# of its registers further from the driver, and the changed nets are routed
# again. Sign-off holds register clock pins to 60 ps at TT; on run rel9
# one leaf net of 40 registers (clknet_leaf_244_clk_core) read 62.1 ps at
# 8 of them with 21.9 ps at its buffer's output, and another 59.1 ps. A
# database with no such net is written unchanged. The written database is
# then checked in a session of its own (scripts/clock_leaf_check.tcl): the
# registers that moved to each copy must be clocked as those that stayed,
# or the database is removed and the stage fails.
LEAF_LIMIT ?= 55
$(FLOW_RESULTS)/5_18_clock_leaf.odb: $(FLOW_RESULTS)/5_17_eco2_route.odb $(ECO_PARASITICS)/5_17_eco2_route/parasitics/SS.spef flow/clock_leaf.tcl scripts/clock_leaf_check.tcl flow/common.tcl constraints/func.sdc
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	@echo "flow: clock leaf split, 5_17_eco2_route to 5_18_clock_leaf"
	set -o pipefail; $(FLOW_TIME) env FLOW_LEAF_FROM=5_17_eco2_route FLOW_LEAF_TO=5_18_clock_leaf FLOW_LEAF_LIMIT=$(LEAF_LIMIT) \
	  FLOW_LEAF_SPEF=$(ECO_PARASITICS)/5_17_eco2_route/parasitics/TT.spef $(FLOW_OPENROAD) flow/clock_leaf.tcl 2>&1 | tee $(FLOW_LOGS)/5_18_clock_leaf.log
	set -o pipefail; env CHECK_STAGE=5_18_clock_leaf CHECK_LOG=$(FLOW_LOGS)/5_18_clock_leaf.log \
	  $(FLOW_OPENROAD) scripts/clock_leaf_check.tcl 2>&1 | tee $(FLOW_LOGS)/5_18_clock_leaf_check.log || { rm -f $@; false; }

# Threshold swap, last before fill (flow/vt_swap.tcl): the cells on the
# paths under VT_MARGIN ps of setup at SS in the functional mode, timed on
# the sign-off extraction of 5_18_clock_leaf, go from LVT to the SLVT cell
# of the same outline and pins, so that no wire moves and that extraction
# stays the one that sign-off reads. The second pass's setup round resizes
# and buffers on estimated new wires, and its route finish moves wires
# again: on run rel9 it estimated only +0.4 ps from -9.5 ps, and the
# second route finish read -2.7 ps, which this stage took to +12.9 ps with
# 51 cells. On rel9's first route finish (5_9_eco_route, -9.5 ps at SS on
# its sign-off extraction), a trial (run v1) swapped 264 cells and read
# +10.5 ps, and hold at FF stayed +4.3 ps in both modes. A database that
# meets the margin is written unchanged.
VT_MARGIN ?= 10
$(FLOW_RESULTS)/5_19_vt_swap.odb: $(FLOW_RESULTS)/5_18_clock_leaf.odb $(ECO_PARASITICS)/5_18_clock_leaf/parasitics/SS.spef flow/vt_swap.tcl flow/common.tcl constraints/func.sdc
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	@echo "flow: threshold swap, 5_18_clock_leaf to 5_19_vt_swap"
	set -o pipefail; $(FLOW_TIME) env FLOW_VT_FROM=5_18_clock_leaf FLOW_VT_TO=5_19_vt_swap FLOW_VT_MARGIN=$(VT_MARGIN) \
	  FLOW_VT_SPEF=$(ECO_PARASITICS)/5_18_clock_leaf/parasitics/SS.spef $(FLOW_OPENROAD) flow/vt_swap.tcl 2>&1 | tee $(FLOW_LOGS)/5_19_vt_swap.log

# Fill, then stream the GDS through the ORFS rule, from a DEF in its results
# folder so that the layer file finds the LEF views. ROUTED names the routed
# stage that the finish takes: the threshold swap after the repair rounds,
# or a stage of the repairs of an older routed database below.
ROUTED ?= 5_19_vt_swap
$(FLOW_RESULTS)/final.odb: $(FLOW_RESULTS)/$(ROUTED).odb flow/finish.tcl flow/common.tcl
	@mkdir -p $(FLOW_LOGS) $(ORFS_RESULTS)
	@echo "flow: finish, $(ROUTED) to final"
	set -o pipefail; $(FLOW_TIME) env FLOW_ROUTED=$(ROUTED) FLOW_FINAL_DEF=$(abspath $(ORFS_RESULTS))/6_final.def $(FLOW_OPENROAD) flow/finish.tcl 2>&1 | tee $(FLOW_LOGS)/6_finish.log

$(FLOW_RESULTS)/final.gds: $(FLOW_RESULTS)/final.odb
	@echo "flow: GDS"
	@mkdir -p $(ORFS_WORK)/logs/asap7/deodar_uls/base
	set -o pipefail; $(FLOW_TIME) $(ORFS_MAKE) do-gds 2>&1 | tee $(FLOW_LOGS)/6_gds.log
	cp $(ORFS_RESULTS)/6_final.gds $@

$(FLOW_REPORTS)/timing.rpt: $(FLOW_RESULTS)/3_place.odb flow/report.tcl flow/common.tcl constraints/func.sdc
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	@echo "flow: timing report"
	set -o pipefail; $(FLOW_TIME) $(FLOW_OPENROAD) flow/report.tcl 2>&1 | tee $(FLOW_LOGS)/4_report.log

# Hand-off views: abstract, timing model, parasitics and constraints at each
# corner, netlist, GDS and the pin orders of the west and east edges, each
# corner in a session of its own. The constraints come from the project's
# SDC in HANDOFF_CONSTRAINTS, with every port delay resolved to numbers.
HANDOFF = $(FLOW_BUILD)/handoff
HANDOFF_CONSTRAINTS ?= constraints
HANDOFF_SDC = $(foreach mode,func shift,$(foreach corner,slow fast,$(HANDOFF)/deodar_uls_$(mode)_$(corner).sdc))
HANDOFF_PINS = $(HANDOFF)/deodar_uls_west_pins.csv $(HANDOFF)/deodar_uls_east_pins.csv
handoff: $(HANDOFF)/deodar_uls_fast.lib $(HANDOFF_SDC) $(HANDOFF_PINS) $(HANDOFF)/deodar_uls.gds
	@echo "flow: hand-off views in $(HANDOFF)"

$(HANDOFF)/deodar_uls_slow.lib: $(FLOW_RESULTS)/final.odb flow/handoff.tcl $(HANDOFF_CONSTRAINTS)/func.sdc
	@mkdir -p $(HANDOFF) $(FLOW_LOGS)
	set -o pipefail; env HANDOFF_CORNER=slow HANDOFF_VIEWS=$(HANDOFF) HANDOFF_CONSTRAINTS=$(HANDOFF_CONSTRAINTS) $(FLOW_OPENROAD) flow/handoff.tcl 2>&1 | tee $(FLOW_LOGS)/7_handoff_slow.log

$(HANDOFF)/deodar_uls_fast.lib: $(HANDOFF)/deodar_uls_slow.lib
	set -o pipefail; env HANDOFF_CORNER=fast HANDOFF_VIEWS=$(HANDOFF) HANDOFF_CONSTRAINTS=$(HANDOFF_CONSTRAINTS) $(FLOW_OPENROAD) flow/handoff.tcl 2>&1 | tee $(FLOW_LOGS)/7_handoff_fast.log

# Constraints of one mode at one corner, timed on that corner's hand-off SPEF
define handoff_sdc
$(HANDOFF)/deodar_uls_$(1)_$(2).sdc: $(HANDOFF)/deodar_uls_$(2).lib scripts/handoff_sdc.tcl flow/common.tcl $(HANDOFF_CONSTRAINTS)/$(1).sdc
	set -o pipefail; env HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_VIEWS=$(HANDOFF) HANDOFF_SDC=$(HANDOFF_CONSTRAINTS)/$(1).sdc \
	  $(FLOW_OPENROAD) scripts/handoff_sdc.tcl 2>&1 | tee $(FLOW_LOGS)/7_handoff_$(1)_$(2)_sdc.log
endef
$(foreach mode,func shift,$(foreach corner,slow fast,$(eval $(call handoff_sdc,$(mode),$(corner)))))

$(HANDOFF_PINS) &: $(FLOW_RESULTS)/final.odb scripts/pin_order.tcl flow/common.tcl
	@mkdir -p $(HANDOFF) $(FLOW_LOGS)
	set -o pipefail; env HANDOFF_VIEWS=$(HANDOFF) $(FLOW_OPENROAD) scripts/pin_order.tcl 2>&1 | tee $(FLOW_LOGS)/7_handoff_pins.log

$(HANDOFF)/deodar_uls.gds: $(FLOW_RESULTS)/final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

# Timing of the routed design, from extracted parasitics
final-report: $(FLOW_REPORTS)/final/timing.rpt

$(FLOW_REPORTS)/final/timing.rpt: $(FLOW_RESULTS)/final.odb flow/report.tcl flow/common.tcl constraints/func.sdc
	@mkdir -p $(FLOW_LOGS)
	set -o pipefail; $(FLOW_TIME) env FLOW_REPORT_STAGE=final FLOW_REPORT_CORNER=slow $(FLOW_OPENROAD) flow/report.tcl 2>&1 | tee $(FLOW_LOGS)/6_report_slow.log
	set -o pipefail; $(FLOW_TIME) env FLOW_REPORT_STAGE=final FLOW_REPORT_CORNER=fast $(FLOW_OPENROAD) flow/report.tcl 2>&1 | tee $(FLOW_LOGS)/6_report_fast.log
	cat $(FLOW_REPORTS)/final/timing_slow.rpt $(FLOW_REPORTS)/final/timing_fast.rpt > $@

# Floorplan and scan targets on the placed design
check-floorplan: $(FLOW_RESULTS)/3_place.odb
	$(FLOW_OPENROAD) scripts/check_floorplan.tcl

flow-clean:
	rm -rf $(FLOW_BUILD)

# Repair of the power grid's via stacks on a routed database whose grid
# pdngen drew before flow/pdn.tcl limited each M5 to M8 stack to 8 rows
# (runs r5g and r6): pdngen drew each stack as tall as the M8 strap, which
# breaks M6.W.2 and V7.M7.EN.1. The stacks are split and shortened inside
# their old outline, so that no signal wire needs to move. A grid drawn with
# the limit has no such stack, and the repair then stops with an error.
# GRID_FROM names the routed stage to repair; the result is 5_9_grid.
GRID_FROM ?= $(ECO_LAST)
grid-repair: $(FLOW_RESULTS)/$(GRID_FROM).odb flow/grid_repair.tcl flow/common.tcl
	@mkdir -p $(FLOW_LOGS)
	@echo "flow: grid repair, $(GRID_FROM) to 5_9_grid"
	set -o pipefail; $(FLOW_TIME) env FLOW_GRID_FROM=$(GRID_FROM) FLOW_GRID_TO=5_9_grid $(FLOW_OPENROAD) flow/grid_repair.tcl 2>&1 | tee $(FLOW_LOGS)/5_9_grid.log

# Move of far clock tree buffers on a routed database whose tree was built
# before flow/cts.tcl moved them (run r7, from r6's last repair round): the
# moved buffers' nets lose their wires. The result is 5_8a_clock_eco; a tree
# with no far buffer stops the stage with an error.
CLOCK_ECO_FROM ?= $(ECO_LAST)
clock-eco: $(FLOW_RESULTS)/$(CLOCK_ECO_FROM).odb flow/clock_eco.tcl flow/common.tcl
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	@echo "flow: clock eco, $(CLOCK_ECO_FROM) to 5_8a_clock_eco"
	set -o pipefail; $(FLOW_TIME) env FLOW_CLOCK_ECO_FROM=$(CLOCK_ECO_FROM) FLOW_CLOCK_ECO_TO=5_8a_clock_eco $(FLOW_OPENROAD) flow/clock_eco.tcl 2>&1 | tee $(FLOW_LOGS)/5_8a_clock_eco.log

# Finish of a detailed route that stopped with violations or unrouted nets
# left (flow/route_finish.tcl): the unrouted nets are routed and the regions
# with violations repaired, at most ROUTE_FINISH_STEPS repair steps. The
# result is ROUTE_FINISH_TO, 5_8b_route_finish unless given.
ROUTE_FINISH_FROM ?= 5_8a_clock_eco
ROUTE_FINISH_TO ?= 5_8b_route_finish
ROUTE_FINISH_STEPS ?= 40
route-finish: $(FLOW_RESULTS)/$(ROUTE_FINISH_FROM).odb flow/route_finish.tcl flow/common.tcl
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	@echo "flow: route finish, $(ROUTE_FINISH_FROM) to $(ROUTE_FINISH_TO)"
	set -o pipefail; $(FLOW_TIME) env FLOW_FINISH_FROM=$(ROUTE_FINISH_FROM) FLOW_FINISH_TO=$(ROUTE_FINISH_TO) FLOW_FINISH_STEPS=$(ROUTE_FINISH_STEPS) $(FLOW_OPENROAD) flow/route_finish.tcl 2>&1 | tee $(FLOW_LOGS)/$(ROUTE_FINISH_TO).log
