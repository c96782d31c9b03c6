# Fussen-MSM build: synthesis, floorplan, placement, views and checks of msm_tile and msm_top

THREADS ?= 4
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen
export THREADS

TILE := build/msm_tile
TOP := build/msm_top
OPENROAD = openroad -no_init -threads $(THREADS) -exit
SIGNOFF = signoff run -j $(THREADS)
TILE_DESIGN := designs/msm_tile.json
TOP_DESIGN := design.json
rtl_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')
# Flow library files that every OpenROAD stage reads
common := $(addprefix flow/common/,setup.tcl cells.tcl checks.tcl pins.tcl scan.tcl)

# Content stamps
# A stage runs when the hash of its inputs differs from the one stored beside its output.
# $(call stage,name,inputs,command,log)
define stage
	@mkdir -p $(dir $@)
	@hash=$$(cat $(2) | sha256sum | cut -c1-64); \
	if [ -f $@ ] && [ "$$(cat $@.stamp 2>/dev/null)" = "$$hash" ]; then \
		echo "$(1): up to date"; \
	else \
		echo "$(1): running, log in $(4)"; \
		rm -f $@.stamp; \
		start=$$(date +%s); \
		if /usr/bin/time -f "$(1): %e s, %M kB" -o $(4).time $(3) > $(4) 2>&1; then \
			cat $(4).time; echo $$hash > $@.stamp; \
		else \
			tail -n 30 $(4); echo "$(1): failed, see $(4)"; exit 1; \
		fi; \
	fi
endef

# Stages run one at a time, each with THREADS threads, so make -j gains nothing.
.NOTPARALLEL:

.PHONY: all synth-tile floorplan-tile place-tile cts-tile groute-tile droute-tile route-tile eco-tile final-tile views-tile abstract-tile early-views-tile synth-top floorplan-top place-top \
	groute-top gclose-top droute-top route-top eco-top final-top views-top tree-top cts-top ir-top early-tile early-top checks checks-tile checks-top ci-flow ci cases-check clean FORCE

all: place-tile early-views-tile

# Tile
# Each stage hashes the flow files that it reads.
tile_base := $(addprefix flow/common/,setup.tcl cells.tcl checks.tcl) flow/msm_tile/config.tcl

synth-tile: $(TILE)/synth.v
floorplan-tile: $(TILE)/floorplan.odb
place-tile: $(TILE)/place.odb
abstract-tile: $(TILE)/msm_tile.lef

$(TILE)/synth.v: FORCE
	$(call stage,synth-tile,$(TILE_DESIGN) $(call rtl_files,$(TILE_DESIGN)) flow/synth/synth.tcl flow/common/cells.tcl,\
		env LEVEL=msm_tile BLACK_BOXES= VERILOG_FILES="$(call rtl_files,$(TILE_DESIGN))" yosys -c flow/synth/synth.tcl,$(TILE)/synth.log)

$(TILE)/floorplan.odb: $(TILE)/synth.v FORCE
	$(call stage,floorplan-tile,$< $(tile_base) flow/common/scan.tcl flow/common/pins.tcl flow/msm_tile/floorplan.tcl,\
		env LEVEL=msm_tile $(OPENROAD) flow/msm_tile/floorplan.tcl,$(TILE)/floorplan.log)

$(TILE)/place.odb: $(TILE)/floorplan.odb FORCE
	$(call stage,place-tile,$< $(tile_base) flow/common/scan.tcl flow/msm_tile/place.tcl constraints/msm_tile.func.sdc,\
		env LEVEL=msm_tile $(OPENROAD) flow/msm_tile/place.tcl,$(TILE)/place.log)

$(TILE)/gplace.odb: $(TILE)/floorplan.odb FORCE
	$(call stage,gplace-tile,$< $(tile_base) flow/common/scan.tcl flow/msm_tile/place.tcl constraints/msm_tile.func.sdc,\
		env LEVEL=msm_tile GLOBAL_ONLY=1 $(OPENROAD) flow/msm_tile/place.tcl,$(TILE)/gplace.log)

# Clock tree, routing and the final layout
cts-tile: $(TILE)/cts.odb
groute-tile: $(TILE)/groute.odb
droute-tile: $(TILE)/droute.odb
route-tile: $(TILE)/route.odb
eco-tile: $(TILE)/eco.odb
final-tile: $(TILE)/final.gds
views-tile: abstract-tile

$(TILE)/cts.odb: $(TILE)/place.odb FORCE
	$(call stage,cts-tile,$< $(tile_base) flow/common/cts.tcl flow/msm_tile/cts.tcl constraints/msm_tile.func.sdc,\
		env LEVEL=msm_tile $(OPENROAD) flow/msm_tile/cts.tcl,$(TILE)/cts.log)

$(TILE)/groute.odb: $(TILE)/cts.odb FORCE
	$(call stage,groute-tile,$< $(tile_base) flow/common/cts.tcl flow/common/route.tcl flow/msm_tile/groute.tcl \
		constraints/msm_tile.func.sdc,\
		env LEVEL=msm_tile $(OPENROAD) flow/msm_tile/groute.tcl,$(TILE)/groute.log)

$(TILE)/droute.odb: $(TILE)/groute.odb FORCE
	$(call stage,droute-tile,$< $(tile_base) flow/common/cts.tcl flow/common/route.tcl flow/msm_tile/droute.tcl,\
		env LEVEL=msm_tile $(OPENROAD) flow/msm_tile/droute.tcl,$(TILE)/droute.log)

$(TILE)/route.odb: $(TILE)/droute.odb FORCE
	$(call stage,route-tile,$< $(tile_base) flow/msm_tile/route.tcl,\
		env LEVEL=msm_tile $(OPENROAD) flow/msm_tile/route.tcl,$(TILE)/route.log)

# Timing ECO on the routed tile: cells swapped to a faster Vt of the same footprint
$(TILE)/eco.odb: $(TILE)/route.odb FORCE
	$(call stage,eco-tile,$< $(tile_base) flow/common/cts.tcl flow/common/final.tcl flow/common/eco.tcl flow/msm_tile/eco.tcl \
		flow/common/eco_apply.tcl constraints/msm_tile.func.sdc,\
		bash -c '$(OPENROAD) flow/msm_tile/eco.tcl && env LEVEL=msm_tile $(OPENROAD) flow/common/eco_apply.tcl',$(TILE)/eco.log)

$(TILE)/final.odb: $(TILE)/eco.odb FORCE
	$(call stage,final-tile,$< $(tile_base) flow/common/final.tcl flow/msm_tile/final.tcl,\
		env LEVEL=msm_tile $(OPENROAD) flow/msm_tile/final.tcl,$(TILE)/final.log)

$(TILE)/final.gds: $(TILE)/final.odb FORCE
	$(call stage,gds-tile,$(TILE)/final.def scripts/stream_gds.py,\
		$(PYTHON_EXE) scripts/stream_gds.py $(TILE)/final.def $@ --top msm_tile,$(TILE)/gds.log)

# The views are written one corner a session, so that each keeps its own clock-to-output. The
# final views come from the final layout with its parasitics, the timing reports of each corner,
# and the GDS and the netlist copied beside them. The early views come from the global route with
# its estimated parasitics, into build/msm_tile/early: the top is floorplanned and placed on them
# while the tile is routed, and every stage from the top's clock trees on reads the final ones.
# The early views' clock insertion and pin timing lie up to 49 ps from the final ones (the tile's
# estimate of its clock tree is slower than its extraction; tile-views-1), too far for the top's
# clock balance and repairs, while placement follows them well enough. Both LEF files cover the
# tile's occupied layers up to its outline (scripts/lef_cover.py), so they are the same file, which
# the top's tree stage checks.
TILE_EARLY := $(TILE)/early
# $(call by_corner,COMMAND,LOG) runs COMMAND for SS, TT and FF (env CORNER) side by side, each into
# LOG.CORNER, then prints the three logs in that order and fails if any corner failed.
by_corner = bash -c 'pids=""; for corner in SS TT FF; do env CORNER=$$corner $(1) > $(2).$$corner 2>&1 & \
	pids="$$pids $$!"; done; failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	cat $(2).SS $(2).TT $(2).FF; exit $$failed'
TILE_FINAL_VIEWS := $(TILE)/msm_tile.lef $(addprefix $(TILE)/msm_tile_,SS.lib TT.lib FF.lib)
TILE_EARLY_VIEWS := $(TILE_EARLY)/msm_tile.lef $(addprefix $(TILE_EARLY)/msm_tile_,SS.lib TT.lib FF.lib)
tile_view_inputs := $(tile_base) flow/common/cts.tcl flow/common/final.tcl flow/msm_tile/abstract.tcl \
	scripts/lib_tables.py scripts/lef_cover.py constraints/msm_tile.func.sdc

early-views-tile: $(TILE_EARLY)/msm_tile.lef

$(TILE_EARLY)/msm_tile.lef: $(TILE)/groute.odb FORCE
	$(call stage,early-views-tile,$< $(tile_view_inputs),\
		$(call by_corner,env LEVEL=msm_tile SOURCE=$< VIEWS_DIR=$(TILE_EARLY) $(OPENROAD) flow/msm_tile/abstract.tcl,$(TILE)/early.log),$(TILE)/early.log)

$(TILE)/msm_tile.lef: $(TILE)/final.odb $(TILE)/final.gds FORCE
	$(call stage,abstract-tile,$< $(TILE)/final.gds $(TILE)/msm_tile.spef $(tile_view_inputs),\
		$(call by_corner,env LEVEL=msm_tile SOURCE=$< $(OPENROAD) flow/msm_tile/abstract.tcl,$(TILE)/abstract.log),$(TILE)/abstract.log)

# Top
synth-top: $(TOP)/synth.v
floorplan-top: $(TOP)/floorplan.odb
place-top: $(TOP)/place.odb
tree-top: $(TOP)/tree.odb
cts-top: $(TOP)/cts.odb
groute-top: $(TOP)/groute.odb
gclose-top: $(TOP)/gclose.odb
droute-top: $(TOP)/droute.odb
route-top: $(TOP)/route.odb
eco-top: $(TOP)/eco.odb
final-top: $(TOP)/final.gds
ir-top: $(TOP)/ir.rpt

# The top reads the tile's port view in place of the tile's own files (msm_tile.sv and tile_*.sv).
top_rtl = $(filter-out rtl/msm_tile.sv rtl/tile_%,$(call rtl_files,$(TOP_DESIGN))) $(TILE)/msm_tile_ports.v

$(TOP)/synth.v: $(TILE)/synth.v FORCE
	$(call stage,synth-top,$(TOP_DESIGN) $(top_rtl) flow/synth/synth.tcl flow/common/cells.tcl,\
		env LEVEL=msm_top BLACK_BOXES=msm_tile VERILOG_FILES="$(top_rtl)" yosys -c flow/synth/synth.tcl,$(TOP)/synth.log)

# The top's floorplan and placement read the tile's early views (TILE_VIEWS), its clock trees and
# later stages the final ones. The starting utilization counts the placed tile's cell area.
TOP_EARLY = env LEVEL=msm_top TILE_VIEWS=$(TILE_EARLY)
$(TOP)/floorplan.odb: $(TOP)/synth.v $(TILE_EARLY)/msm_tile.lef FORCE
	$(call stage,floorplan-top,$(TOP)/synth.v $(TILE_EARLY_VIEWS) $(TILE)/place.odb $(common) \
		$(addprefix flow/msm_top/,config.tcl floorplan.tcl pdn.tcl pass.tcl) scripts/measure.tcl,\
		$(TOP_EARLY) $(OPENROAD) flow/msm_top/floorplan.tcl,$(TOP)/floorplan.log)

$(TOP)/place.odb: $(TOP)/floorplan.odb FORCE
	$(call stage,place-top,$< $(common) $(addprefix flow/msm_top/,config.tcl chains.tcl place.tcl) constraints/msm_top.func.sdc,\
		$(TOP_EARLY) $(OPENROAD) flow/msm_top/place.tcl,$(TOP)/place.log)

# The tile's final LEF must be the early one that the top was placed with.
$(TOP)/tree.odb: $(TOP)/place.odb $(TILE)/msm_tile.lef FORCE
	$(call stage,tree-top,$< $(TILE_FINAL_VIEWS) $(common) flow/common/cts.tcl $(addprefix flow/msm_top/,config.tcl chains.tcl tree.tcl pass_clock.tcl) \
		constraints/msm_top.func.sdc,\
		bash -c 'cmp $(TILE_EARLY)/msm_tile.lef $(TILE)/msm_tile.lef && env LEVEL=msm_top $(OPENROAD) flow/msm_top/tree.tcl',$(TOP)/tree.log)

$(TOP)/cts.odb: $(TOP)/tree.odb FORCE
	$(call stage,cts-top,$< $(common) flow/common/cts.tcl $(addprefix flow/msm_top/,config.tcl chains.tcl cts.tcl pass.tcl) \
		constraints/msm_top.func.sdc,\
		env LEVEL=msm_top $(OPENROAD) flow/msm_top/cts.tcl,$(TOP)/cts.log)

$(TOP)/groute.odb: $(TOP)/cts.odb FORCE
	$(call stage,groute-top,$< $(common) flow/common/cts.tcl flow/common/route.tcl flow/common/eco_repair.tcl \
		$(addprefix flow/msm_top/,config.tcl groute.tcl pass.tcl) constraints/msm_top.func.sdc,\
		env LEVEL=msm_top $(OPENROAD) flow/msm_top/groute.tcl,$(TOP)/groute.log)

# Setup and hold once more on the routes that detailed routing follows
$(TOP)/gclose.odb: $(TOP)/groute.odb FORCE
	$(call stage,gclose-top,$< $(common) flow/common/cts.tcl flow/common/route.tcl flow/common/eco_repair.tcl \
		$(addprefix flow/msm_top/,config.tcl gclose.tcl) constraints/msm_top.func.sdc constraints/msm_top.shift.sdc,\
		env LEVEL=msm_top $(OPENROAD) flow/msm_top/gclose.tcl,$(TOP)/gclose.log)

$(TOP)/droute.odb: $(TOP)/gclose.odb FORCE
	$(call stage,droute-top,$< $(common) flow/common/cts.tcl flow/common/route.tcl \
		$(addprefix flow/msm_top/,config.tcl droute.tcl),\
		env LEVEL=msm_top $(OPENROAD) flow/msm_top/droute.tcl,$(TOP)/droute.log)

$(TOP)/route.odb: $(TOP)/droute.odb FORCE
	$(call stage,route-top,$< $(common) $(addprefix flow/msm_top/,config.tcl route.tcl),\
		env LEVEL=msm_top $(OPENROAD) flow/msm_top/route.tcl,$(TOP)/route.log)

# Timing ECO on the routed top: cells swapped to a faster Vt of the same footprint, with a hold guard
$(TOP)/eco.odb: $(TOP)/route.odb FORCE
	$(call stage,eco-top,$< $(common) flow/common/cts.tcl flow/common/final.tcl flow/common/eco.tcl \
		flow/common/eco_apply.tcl $(addprefix flow/msm_top/,config.tcl eco.tcl) constraints/msm_top.func.sdc,\
		bash -c 'env LEVEL=msm_top $(OPENROAD) flow/msm_top/eco.tcl && env LEVEL=msm_top $(OPENROAD) flow/common/eco_apply.tcl',$(TOP)/eco.log)

$(TOP)/final.odb: $(TOP)/eco.odb FORCE
	$(call stage,final-top,$< $(common) flow/common/final.tcl $(addprefix flow/msm_top/,config.tcl final.tcl),\
		env LEVEL=msm_top $(OPENROAD) flow/msm_top/final.tcl,$(TOP)/final.log)

# The SRAM model has no layout, so its cells stay empty in the GDS.
$(TOP)/final.gds: $(TOP)/final.odb $(TILE)/msm_tile.gds FORCE
	$(call stage,gds-top,$(TOP)/final.def $(TILE)/msm_tile.gds $(TILE)/msm_tile.lef scripts/stream_gds.py,\
		$(PYTHON_EXE) scripts/stream_gds.py $(TOP)/final.def $@ --top msm_top \
		--lef $(TILE)/msm_tile.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
		--macro-gds $(TILE)/msm_tile.gds --empty fakeram_256x64,$(TOP)/gds.log)

$(TOP)/ir.rpt: $(TOP)/place.odb FORCE
	$(call stage,ir-top,$< $(common) $(addprefix flow/msm_top/,config.tcl ir.tcl) signoff/msm_top.toml,\
		$(TOP_EARLY) $(OPENROAD) flow/msm_top/ir.tcl,$(TOP)/ir.log)

# Hand-off views of the top, one corner a session, from its final layout
views-top: $(TOP)/msm_top.lef

$(TOP)/msm_top.lef: $(TOP)/final.gds FORCE
	$(call stage,views-top,$(TOP)/final.odb $(TOP)/final.gds $(TOP)/msm_top.spef $(common) flow/common/cts.tcl \
		flow/common/final.tcl flow/msm_top/config.tcl flow/msm_top/abstract.tcl constraints/msm_top.func.sdc,\
		$(call by_corner,env LEVEL=msm_top $(OPENROAD) flow/msm_top/abstract.tcl,$(TOP)/views.log),$(TOP)/views.log)

# Sign-off before routing
EARLY_TILE ?= $(TILE)/place.odb
EARLY_TOP ?= $(TOP)/place.odb

early-tile: $(EARLY_TILE)
	$(SIGNOFF) signoff/msm_tile.toml --early $(EARLY_TILE) --out build/signoff-early-tile

early-top: $(EARLY_TOP)
	$(SIGNOFF) signoff/msm_top.toml --early $(EARLY_TOP) --out build/signoff-early-top

# Project checks
CHECK_TILE ?= $(TILE)/place.odb

checks: checks-tile checks-top

# Starting utilization is measured after the scan swap on the floorplan, the rest on the placed design.
checks-tile: $(CHECK_TILE) $(TILE)/floorplan.odb
	env DATABASE=$(TILE)/floorplan.odb TARGET_PCT=58 TOLERANCE_PCT=1 $(OPENROAD) scripts/utilization.tcl
	python3 scripts/slvt_share.py $(CHECK_TILE:.odb=.v)
	env DATABASE=$(CHECK_TILE) $(OPENROAD) scripts/gated_flops.tcl
	env DATABASE=$(CHECK_TILE) CONFIG=flow/msm_tile/config.tcl LIMITS=signoff/msm_tile.limits.toml \
		$(OPENROAD) scripts/check_floorplan.tcl

checks-top: $(TOP)/place.odb $(TOP)/floorplan.odb $(TILE)/place.odb
	env DATABASE=$(TOP)/floorplan.odb BLOCK_DATABASE=$(TILE)/place.odb TARGET_PCT=52 TOLERANCE_PCT=1 \
		$(OPENROAD) scripts/utilization.tcl
	python3 scripts/slvt_share.py $(TOP)/place.v
	env DATABASE=$(TOP)/place.odb BLOCK_DATABASE=$(TILE)/place.odb $(OPENROAD) scripts/gated_flops.tcl
	env DATABASE=$(TOP)/place.odb BLOCK_DATABASE=$(TILE)/place.odb CONFIG=flow/msm_top/config.tcl \
		LIMITS=signoff/msm_top.limits.toml $(OPENROAD) scripts/check_floorplan.tcl

# Own checks
# Scan shift, four-state reset, flat timing and power ratios, for what the sign-off command does
# not measure. Each input is a variable, so that a check can also run on an earlier netlist.
.PHONY: own-checks scan-tile scan-top reset-check checks-final tile-pin-slew flat-timing power-runs power-ratios signoff
CHECKS := build/checks
CELL_MODELS := $(CHECKS)/asap7_cells.v
KIT_EMPTY := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
SCAN_TILE ?= $(TILE)/final.v
SCAN_TOP ?= $(TOP)/final.v
RESET_TILE ?= $(TILE)/synth.v
RESET_TILE_FINAL ?= $(TILE)/final.v
RESET_TOP_FINAL ?= $(TOP)/final.v
FLAT_TILE ?= build/signoff/msm_tile/layout/final.v
FLAT_TOP ?= build/signoff/msm_top/layout/final.v
FLAT_TILE_SPEF ?= build/signoff/msm_tile/parasitics/%s.spef
FLAT_TOP_SPEF ?= build/signoff/msm_top/parasitics/%s.spef
FLAT_OUT ?= $(CHECKS)/flat-timing
POWER := build/signoff-power

$(CELL_MODELS): scripts/cell_models.tcl
	mkdir -p $(CHECKS)
	env OUT=$@ yosys -q -c scripts/cell_models.tcl

scan-tile: $(CELL_MODELS)
	python3 scripts/scan_shift.py $(SCAN_TILE) --chains 4 --threads $(THREADS) --out $(CHECKS)/scan-tile \
		--models $(CELL_MODELS) tb/tile/icg_model.v $(KIT_EMPTY)

scan-top: $(CELL_MODELS)
	python3 scripts/scan_shift.py $(SCAN_TOP) $(SCAN_TILE) --chains 16 --threads $(THREADS) --out $(CHECKS)/scan-top \
		--models $(CELL_MODELS) tb/tile/icg_model.v tb/top/sram_model.v $(KIT_EMPTY)

reset-check: $(CELL_MODELS)
	env TILE_NETLIST=$(RESET_TILE) TILE_FINAL=$(RESET_TILE_FINAL) TOP_FINAL=$(RESET_TOP_FINAL) \
		CELLS=$(CELL_MODELS) OUT=$(CHECKS)/reset scripts/reset_check.sh

flat-timing:
	env TOP_NETLIST=$(FLAT_TOP) TILE_NETLIST=$(FLAT_TILE) OUT=$(FLAT_OUT) \
		TOP_SPEF=$(FLAT_TOP_SPEF) TILE_SPEF=$(FLAT_TILE_SPEF) \
		sta -no_init -exit scripts/flat_timing.tcl

# The workload's power comes from each level's whole sign-off run, the idle and quarter-load
# power from a power check alone on the same layout.
power-runs:
	@failed=0; \
	for level in msm_tile msm_top; do \
		for run in idle quarterload; do \
			$(SIGNOFF) signoff/$$level.toml --only power -D power_run=$$run --out $(POWER)/$$level-$$run \
				|| failed=$$((failed + 1)); \
		done; \
	done; \
	test $$failed -eq 0

power-ratios:
	python3 scripts/power_ratios.py --tiles 12 --quarter-tiles 3 \
		--top-workload build/signoff/msm_top/report.json --tile-workload build/signoff/msm_tile/report.json \
		--top-idle $(POWER)/msm_top-idle/report.json --tile-idle $(POWER)/msm_tile-idle/report.json \
		--top-quarterload $(POWER)/msm_top-quarterload/report.json \
		--tile-quarterload $(POWER)/msm_tile-quarterload/report.json

# The SLVT share and the gated flops on the final netlists and layouts, and the starting
# utilization, which is measured on the floorplans as in checks-tile and checks-top.
checks-final:
	env DATABASE=$(TILE)/floorplan.odb TARGET_PCT=58 TOLERANCE_PCT=1 $(OPENROAD) scripts/utilization.tcl
	env DATABASE=$(TOP)/floorplan.odb BLOCK_DATABASE=$(TILE)/place.odb TARGET_PCT=52 TOLERANCE_PCT=1 \
		$(OPENROAD) scripts/utilization.tcl
	python3 scripts/slvt_share.py $(TILE)/final.v
	python3 scripts/slvt_share.py $(TOP)/final.v
	env DATABASE=$(TOP)/final.odb BLOCK_DATABASE=$(TILE)/final.odb $(OPENROAD) scripts/gated_flops.tcl

# Slew at the tiles' input pins of the final top, which the tile's views do not limit
tile-pin-slew:
	@failed=0; \
	for corner in SS FF; do \
		env CORNER=$$corner sta -no_init -exit scripts/tile_pin_slew.tcl || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

OWN_CHECKS = scan-tile scan-top reset-check checks-final tile-pin-slew flat-timing power-runs power-ratios

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

# Full sign-off
# Rebuilds both levels to GDS, runs the sign-off command on each, and then the own checks, in two
# lanes with pinned thread counts that add up to 15. The tile's lane builds the tile to its global
# route and early views, routes it to its final views (10 threads), and signs it off (6). The top's
# lane places the top on the early views beside the tile's route (5), builds its clock trees and
# global routes on the final views beside the tile's sign-off (9), and once the tile's lane has
# ended, routes it, runs the ECO and writes the final layout (14), then writes its views (three
# corners side by side) beside its sign-off (12), and runs the own checks (14). Each step keeps its
# log, exit code and times in build/signoff-run, and the last lines give the timeline. It takes
# hours and runs outside CI.
SIGNOFF_RUN := build/signoff-run
SIGNOFF_STEPS := tile-early top-place tile-final top-groute tile-signoff top-layout top-views top-signoff own-checks
so.tile-early = $(MAKE) early-views-tile THREADS=10
so.top-place = $(MAKE) place-top THREADS=5
so.tile-final = $(MAKE) abstract-tile THREADS=10
so.top-groute = $(MAKE) groute-top THREADS=9
so.tile-signoff = signoff run -j 6 signoff/msm_tile.toml
so.top-layout = $(MAKE) final-top THREADS=14
so.top-views = $(MAKE) views-top THREADS=1
so.top-signoff = signoff run -j 12 signoff/msm_top.toml
so.own-checks = $(MAKE) own-checks THREADS=14

# $(call so_step,STEP,NEEDS) runs the step into its log, unless one of the steps NEEDS did not
# pass, and writes its exit code (or "skipped") and its start and end, in seconds from the run's
# start, to STEP.status. A lane waits for another's step with $(call so_after,STEP).
so_step = ok=1; for need in $(2); do read code rest < $(SIGNOFF_RUN)/$$need.status; [ "$$code" = 0 ] || ok=0; done; \
	if [ $$ok = 0 ]; then \
		echo "skipped $$SECONDS $$SECONDS" > $(SIGNOFF_RUN)/$(1).status; echo "signoff: $(1): skipped, a step it needs failed"; \
	else \
		echo "signoff: $(1): $(so.$(1))"; start=$$SECONDS; \
		{ echo "$$ $(so.$(1))"; $(so.$(1)); } > $(SIGNOFF_RUN)/$(1).log 2>&1; \
		code=$$?; echo "$$code $$start $$SECONDS" > $(SIGNOFF_RUN)/$(1).status; echo "signoff: $(1): exit $$code at $$SECONDS s"; \
	fi
so_after = until [ -f $(SIGNOFF_RUN)/$(1).status ]; do sleep 10; done

signoff:
	@rm -rf $(SIGNOFF_RUN); mkdir -p $(SIGNOFF_RUN); SECONDS=0; \
	{ $(call so_step,tile-early,); $(call so_step,tile-final,tile-early); $(call so_step,tile-signoff,tile-final); } & \
	{ $(call so_after,tile-early); $(call so_step,top-place,tile-early); \
	  $(call so_after,tile-final); $(call so_step,top-groute,top-place tile-final); \
	  $(call so_after,tile-signoff); $(call so_step,top-layout,top-groute); \
	  { $(call so_step,top-views,top-layout); } & \
	  $(call so_step,top-signoff,top-layout); $(call so_step,own-checks,top-layout); wait; } & \
	wait; \
	failed=0; \
	echo "signoff: timeline (s from the start)"; \
	for step in $(SIGNOFF_STEPS); do \
		code=none; start=-; end=-; \
		[ -f $(SIGNOFF_RUN)/$$step.status ] && read code start end < $(SIGNOFF_RUN)/$$step.status; \
		printf "signoff: %-13s exit %-7s %6s to %6s s\n" $$step $$code $$start $$end; \
		[ "$$code" = 0 ] || failed=$$((failed + 1)); \
	done; \
	grep -h "^SIGNOFF " $(SIGNOFF_RUN)/tile-signoff.log $(SIGNOFF_RUN)/top-signoff.log 2>/dev/null; \
	echo "signoff: $$failed of $(words $(SIGNOFF_STEPS)) steps failed or skipped in $$SECONDS s"; \
	test $$failed -eq 0

# Hand-off
# GDS, LEF, Liberty, netlist, SPEF and both modes' SDC of each level, taken from its final layout
# into build/handoff/LEVEL with a manifest of SHA-256 sums. It runs no flow stage, so it runs after
# make signoff. The views' stamps are checked against these routed inputs of abstract-tile and
# views-top, which must follow those rules.
.PHONY: handoff
HANDOFF := build/handoff
handoff_tile_inputs = $(TILE)/final.odb $(TILE)/final.gds $(TILE)/msm_tile.spef $(tile_view_inputs)
handoff_top_inputs = $(TOP)/final.odb $(TOP)/final.gds $(TOP)/msm_top.spef $(common) flow/common/cts.tcl \
	flow/common/final.tcl flow/msm_top/config.tcl flow/msm_top/abstract.tcl constraints/msm_top.func.sdc

handoff:
	@failed=0; \
	python3 scripts/handoff.py msm_tile --out $(HANDOFF)/msm_tile --threads $(THREADS) \
		--stamp $(TILE)/msm_tile.lef.stamp --stamp-inputs $(handoff_tile_inputs) || failed=$$((failed + 1)); \
	python3 scripts/handoff.py msm_top --out $(HANDOFF)/msm_top --threads $(THREADS) \
		--stamp $(TOP)/msm_top.lef.stamp --stamp-inputs $(handoff_top_inputs) || failed=$$((failed + 1)); \
	test $$failed -eq 0

# Continuous integration
# The tile runs through global placement and scan stitching, then the flow's settings and the
# early sign-off are checked on that database.
ci-flow: $(TILE)/gplace.odb
	$(MAKE) checks-tile CHECK_TILE=$(TILE)/gplace.odb
	$(MAKE) early-tile EARLY_TILE=$(TILE)/gplace.odb

# The steps run side by side in four lanes of pinned thread counts, 15 threads in all, and each
# lane runs its steps in order. A step runs even when one before it failed, and a step that needs
# another's output waits until that one has ended. Each step keeps its log in build/ci, and the
# last line counts the steps.
# The top's mutants check sets the wall time, and most of it is bench builds on a single thread,
# so every other step runs at a lower priority and leaves those builds their cores.
CI := build/ci
CI_STEPS := model cases-check bench-tile bench-top synth-tile ci-flow synth-top early-top
ci_beside := nice -n 5
ci.model = $(ci_beside) python3 model/test_model.py
ci.cases-check = $(ci_beside) $(MAKE) cases-check
ci.bench-tile = $(ci_beside) signoff run -j 2 signoff/msm_tile.toml --only lock,design,bench --out $(CI)/msm_tile
ci.bench-top = signoff run -j 11 signoff/msm_top.toml --only lock,design,bench,coverage,mutants --out $(CI)/msm_top
ci.synth-tile = $(ci_beside) $(MAKE) synth-tile THREADS=1
ci.ci-flow = $(ci_beside) $(MAKE) ci-flow THREADS=1
ci.synth-top = $(ci_beside) $(MAKE) synth-top THREADS=1
ci.early-top = $(ci_beside) $(MAKE) early-top THREADS=1 EARLY_TOP=$(TOP)/synth.v

# $(call ci_step,STEP) runs the step into its log and writes its exit code and seconds to STEP.status.
ci_step = echo "ci: $(1): $(ci.$(1))"; start=$$SECONDS; \
	{ echo "$$ $(ci.$(1))"; $(ci.$(1)); } > $(CI)/$(1).log 2>&1; \
	code=$$?; echo "$$code $$((SECONDS - start))" > $(CI)/$(1).status; echo "ci: $(1): exit $$code"
ci_after = until [ -f $(CI)/$(1).status ]; do sleep 5; done

# Lanes: the top's bench, coverage and mutants on 11 threads, the tile's bench on 2, the tile's
# flow on 1, and the top's synthesis and early sign-off on 1
ci:
	@rm -rf $(CI); mkdir -p $(CI); \
	{ $(call ci_step,bench-top); } & \
	{ $(call ci_step,model); $(call ci_step,cases-check); $(call ci_step,bench-tile); } & \
	{ $(call ci_step,synth-tile); $(call ci_step,ci-flow); } & \
	{ $(call ci_after,synth-tile); $(call ci_step,synth-top); $(call ci_step,early-top); } & \
	wait; \
	passed=0; failed=0; summary=; \
	for step in $(CI_STEPS); do \
		code=none; seconds=-; \
		[ -f $(CI)/$$step.status ] && read code seconds < $(CI)/$$step.status; \
		if [ "$$code" = 0 ]; then \
			echo "==== ci: $$step passed in $$seconds s"; \
			cat $(CI)/$$step.log; \
			passed=$$((passed + 1)); result=passed; \
		else \
			echo "==== ci: $$step failed (exit $$code, $$seconds s), the end of $(CI)/$$step.log:"; \
			tail -n 40 $(CI)/$$step.log || echo "ci: $$step wrote no log"; \
			failed=$$((failed + 1)); result=failed; \
		fi; \
		summary="$$summary$$(printf 'ci: %-12s %-7s %5s s' $$step $$result $$seconds)\n"; \
	done; \
	printf "$$summary"; \
	echo "ci: wall time $$SECONDS s"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The committed cases must equal what the generator writes now. The cases are written into
# build/ci, because the benches of the other steps read tests/cases at the same time.
cases-check:
	rm -rf $(CI)/cases
	mkdir -p $(CI)/cases
	python3 model/make_cases.py --out $(CI)/cases > $(CI)/make_cases.log
	python3 tb/tile/make_vectors.py $(CI)/cases/tile
	diff -r tests/cases $(CI)/cases
	git diff --exit-code --stat -- tests/cases
	test -z "$$(git status --porcelain -- tests/cases)"

clean:
	rm -rf $(TILE) $(TOP) build/signoff-early-tile build/signoff-early-top

FORCE:
