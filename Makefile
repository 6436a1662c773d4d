LEVEL ?= gfe_slice
LEVELS = gfe_slice gfe_top
THREADS ?= 4
BUILD = build/$(LEVEL)
DESIGN = designs/$(LEVEL).json
CONFIG = signoff/$(LEVEL).toml
SYNTH_SDC ?= constraints/$(LEVEL)_func.sdc
LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -ec
.DELETE_ON_ERROR:
.SECONDARY:

# LEVELS
# The top holds the slice as a hardened block, timed by its own view once the
# slice has one.
ifeq ($(LEVEL),gfe_top)
BLACKBOXES = gfe_slice
BLOCK_LIBS = $(wildcard build/gfe_slice/gfe_slice_slow.lib)
else
BLACKBOXES =
BLOCK_LIBS =
endif

design_list = python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join($(1)))' $(DESIGN)
CLOCK_PORTS = $(shell $(call design_list,c["port"] for c in d["clocks"]))
RESETS = [d["reset"]] + (d.get("more_resets") or [])
RESET_PORTS = $(shell $(call design_list,[r["port"] for r in $(RESETS)]))
RESET_LEVELS = $(shell $(call design_list,[r["port"] + " " + str(int(r["active"] == "high")) for r in $(RESETS)]))

include tools/tools.mk

.PHONY: FORCE all bumps drop flat portclock free-tracks slot-loop synth picture cell-table check-route floorplan pdn scan place cts route final views handoff equiv bench fourstate latency scanflush model \
        check-floorplan early ci signoff clean eco-copy eco-bench eco-synth eco-layout eco-top eco-views signoff-eco

all: place

FORCE:

# SYNTHESIS
# The level's own RTL, as its design file lists it.
RTL = $(shell $(call design_list,d["files"]))

$(BUILD)/files.f: $(DESIGN)
	@mkdir -p $(BUILD)
	$(call design_list,d["files"]) > $@

$(BUILD)/1_synth.v: $(BUILD)/files.f $(SYNTH_SDC) $(RTL) tools/synth.tcl $(BLOCK_LIBS)
	@mkdir -p $(BUILD)/logs
	$(synth_run) > $(BUILD)/logs/1_synth.log 2>&1 || { tail -30 $(BUILD)/logs/1_synth.log; exit 1; }
	cp $(SYNTH_SDC) $(BUILD)/1_synth.sdc
	cp $(wildcard constraints/$(LEVEL)_*.sdc) $(BUILD)/
	cat $(BUILD)/1_synth_figures.txt

synth: $(BUILD)/1_synth.v

# LAYOUT
# Each stage reads the database of the one before and writes its own.
# The scripts that the stages source are inputs of every stage. A stage runs
# again when their content changes, not their dates: its list of checksums
# is written afresh on every call, under a name of its own since several
# calls can run at once, and replaces the list only when it differs.
STAGE_SCRIPTS = flow/extract.tcl flow/scan.tcl flow/trunk.tcl flow/balance.tcl flow/spares.tcl flow/pins.tcl flow/tracks_free_m7.tcl

define stage
$(BUILD)/$(1).inputs: FORCE
	@mkdir -p $(BUILD)
	@new=$$@.$$$$$$$$; \
	sha256sum flow/$(1).tcl flow/settings/$(LEVEL).tcl flow/libraries.tcl $(STAGE_SCRIPTS) > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi

$(BUILD)/$(1).odb: $(2) $(BUILD)/$(1).inputs
	@mkdir -p $(BUILD)/logs
	GFE_LEVEL=$(LEVEL) GFE_BUILD=$(BUILD) GFE_THREADS=$(THREADS) $$(PNR_RUN) flow/$(1).tcl > $(BUILD)/logs/$(1).log 2>&1 \
	  || { tail -30 $(BUILD)/logs/$(1).log; exit 1; }

$(3): $(BUILD)/$(1).odb
endef

$(eval $(call stage,2_floorplan,$(BUILD)/1_synth.v,floorplan))
$(eval $(call stage,3_pdn,$(BUILD)/2_floorplan.odb,pdn))
$(eval $(call stage,4_scan,$(BUILD)/3_pdn.odb,scan))
$(eval $(call stage,5_place,$(BUILD)/4_scan.odb,place))
$(eval $(call stage,6_cts,$(BUILD)/5_place.odb,cts))
$(eval $(call stage,7_route,$(BUILD)/6_cts.odb,route))
$(eval $(call stage,8_final,$(BUILD)/7_route.odb,final))

# The GDS takes each cell's drawn layout from the kit, and the slice's from
# its own GDS, at the top.
$(BUILD)/$(LEVEL).gds: $(BUILD)/8_final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(BUILD)/8_final.def $@ $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  $$(cat $(BUILD)/8_final.streams) > $(BUILD)/logs/gds.log 2>&1 || { tail -20 $(BUILD)/logs/gds.log; exit 1; }
	tail -2 $(BUILD)/logs/gds.log

final: $(BUILD)/$(LEVEL).gds

flow/%.tcl:
	@echo "error: the layout script $@ does not exist" >&2
	@exit 1

# Timing views are written one corner a session, and the slow one also
# writes the abstract. Sign-off times the top at the typical corner too.
# They come from the final database, with the slice's clock tree and
# extracted wires; VIEW_STAGE = 5_place gives early ideal-clock views.
VIEW_CORNERS = slow fast typical
VIEW_STAGE ?= 8_final
VIEWS = $(BUILD)/$(LEVEL)_$(lastword $(VIEW_CORNERS)).lib

$(VIEWS): $(BUILD)/$(VIEW_STAGE).odb flow/abstract.tcl
	for corner in $(VIEW_CORNERS); do \
	  GFE_LEVEL=$(LEVEL) GFE_BUILD=$(BUILD) GFE_CORNER=$$corner GFE_VIEW_STAGE=$(VIEW_STAGE) $(PNR_RUN) flow/abstract.tcl \
	    > $(BUILD)/logs/abstract_$$corner.log 2>&1 || { tail -30 $(BUILD)/logs/abstract_$$corner.log; exit 1; }; \
	done

# The hand-off set of a revision and level: GDS, abstract, Liberty at each
# corner with its insertion delays, the final netlist, its SPEF and one SDC a
# mode. The pin order files stay in flow/pins.
REVISION ?= base
HANDOFF = build/handoff/$(REVISION)/$(LEVEL)
HANDOFF_MODES = func shift

views: $(VIEWS) $(BUILD)/$(LEVEL).gds
	$(MAKE) --no-print-directory handoff

# The set is taken from what is built, with no stage run again, so that an
# ECO's copy can give its own (HANDOFF then points out of the copy). The
# SPEF loses its extraction date, so that a rebuilt set has the same
# checksums.
handoff:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(BUILD)/$(LEVEL).gds $(BUILD)/$(LEVEL).lef $(HANDOFF)/
	cp $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(LEVEL)_$(corner).lib $(BUILD)/$(LEVEL)_$(corner).insertion) $(HANDOFF)/
	cp $(BUILD)/8_final.v $(HANDOFF)/$(LEVEL).v
	GFE_LEVEL=$(LEVEL) GFE_BUILD=$(BUILD) $(PNR_RUN) flow/handoff_spef.tcl > $(BUILD)/logs/handoff_spef.log 2>&1 \
	  || { tail -30 $(BUILD)/logs/handoff_spef.log; exit 1; }
	sed 's/^\*DATE .*/*DATE ""/' $(BUILD)/8_final_handoff.spef > $(HANDOFF)/$(LEVEL).spef
	for mode in $(HANDOFF_MODES); do \
	  GFE_LEVEL=$(LEVEL) GFE_BUILD=$(BUILD) GFE_MODE=$$mode GFE_OUT=$(HANDOFF)/$(LEVEL)_$$mode.sdc $(PNR_RUN) flow/handoff_sdc.tcl \
	    > $(BUILD)/logs/handoff_$$mode.log 2>&1 || { tail -30 $(BUILD)/logs/handoff_$$mode.log; exit 1; }; \
	done
	cd $(HANDOFF) && sha256sum * > SHA256SUMS

# The floorplan and scan checks read the placed database. An ECO's build has
# only its final one (CHECK_STAGE=8_final).
CHECK_STAGE ?= 5_place

check-floorplan: flow/check_floorplan.tcl
	GFE_LEVEL=$(LEVEL) GFE_BUILD=$(BUILD) GFE_DATABASE=$(BUILD)/$(CHECK_STAGE).odb $(PNR_RUN) flow/check_floorplan.tcl

# EQUIVALENCE
# The last netlist of the flow is proved against the RTL. From the scan stage
# on, the chains drive scan_out, which the RTL ties low, so those outputs are
# compared in neither design and scan_en is held at 0. At the top the RTL
# threads the chains through the slices and the top's own flops join after
# the last slice, so every slice pin is compared.
LAST_STAGE = $(firstword $(foreach stage,8_final 7_route 6_cts 5_place 4_scan 3_pdn 2_floorplan,$(if $(wildcard $(BUILD)/$(stage).odb),$(stage))) 1_synth)
EQUIV_STAGE ?= $(LAST_STAGE)
EQUIV_DIR ?= $(shell mkdir -p build && realpath build)/$(LEVEL)/equiv_$(EQUIV_STAGE)
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
             $(foreach macro,fakeram7_64x256 fakeregfile_64x64 fakeram7_128x64,$(LIB_DIR)/$(macro).lib)
ifneq ($(filter 4_scan 5_place 6_cts 7_route 8_final,$(EQUIV_STAGE)),)
EQUIV_REMOVE_PORTS = scan_out
EQUIV_CONSTANTS = scan_en 0
endif

equiv: $(BUILD)/1_synth.v
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in
	@echo "equivalence of $(LEVEL) $(EQUIV_STAGE) in $(EQUIV_DIR)"
	@$(call equiv_reference,$(EQUIV_DIR)/in) > $(EQUIV_DIR)/reference.log 2>&1
	@if [ $(EQUIV_STAGE) = 1_synth ]; then \
	  cp $(BUILD)/1_synth.v $(EQUIV_DIR)/in/full.v; \
	else \
	  printf 'read_db %s\nwrite_verilog %s\n' $(BUILD)/$(EQUIV_STAGE).odb $(EQUIV_DIR)/in/full.v > $(EQUIV_DIR)/netlist.tcl; \
	  $(PNR_RUN) $(EQUIV_DIR)/netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1; \
	fi
	@$(call equiv_strip,$(EQUIV_DIR)/in/full.v,$(EQUIV_DIR)/in/net.v)
	@rm $(EQUIV_DIR)/in/full.v
	@cp -r $(BUILD)/1_synth_stages $(EQUIV_DIR)/in/stages
	@for stage in $(EQUIV_DIR)/in/stages/*.v; do \
	  $(call equiv_strip,$$stage,$$stage.new); \
	  mv $$stage.new $$stage; \
	done
	@if [ -n "$(BLACKBOXES)" ]; then \
	  for stage in $(EQUIV_DIR)/in/stages/*.v; do \
	    cat $(EQUIV_DIR)/in/ref.v.boxes >> $$stage; \
	  done; \
	fi
	@$(call equiv_job,$(EQUIV_DIR))
	@cd $(EQUIV_DIR) && $(EQUIV_RUN) > run.log 2>&1 || { tail -30 run.log; exit 1; }
	@tail -3 $(EQUIV_DIR)/run.log

# SIMULATION
# Each run of the level's testbench, as the design file lists them.
BENCH_DIR = $(BUILD)/bench
BENCH_TOP = $(shell $(call design_list,[d["bench"]["top"]]))
PERIOD_NS = $(shell $(call design_list,[str(d["clocks"][0]["period_ns"])]))

bench:
	@mkdir -p $(BENCH_DIR)
	$(call design_list,d["files"] + [m for x in d["macros"] for m in x.get("model") or []] + d["bench"]["files"]) \
	  > $(BENCH_DIR)/files.f
	$(call design_list,d["bench"]["plusargs"]) > $(BENCH_DIR)/runs.txt
	@failed=0; \
	while read -r run; do \
	  name=$$(echo "$$run" | tr -c 'A-Za-z0-9_\n' '_'); \
	  if $(SIM_RUN) -f $(BENCH_DIR)/files.f --top $(BENCH_TOP) $$run +period_ns=$(PERIOD_NS) \
	       > $(BENCH_DIR)/$$name.log 2>&1 && [ "$$(tail -1 $(BENCH_DIR)/$$name.log)" = "BENCH PASS" ]; then \
	    echo "pass $$run"; \
	  else \
	    echo "FAIL $$run ($(BENCH_DIR)/$$name.log)"; failed=1; \
	  fi; \
	done < $(BENCH_DIR)/runs.txt; \
	exit $$failed

# FOUR-STATE CHECK
# The level's check starts with every register and memory unknown, applies
# reset and a short burst of traffic, and fails on an unknown control output.
# FOURSTATE_PATCH names a patch in tests/cases/ that is applied to a copy of
# the RTL first, for a case that must fail.
FOURSTATE_PATCH ?=
FOURSTATE_DIR = build/fourstate/$(LEVEL)$(if $(FOURSTATE_PATCH),-$(basename $(notdir $(FOURSTATE_PATCH))))

fourstate:
	@rm -rf $(FOURSTATE_DIR)
	@mkdir -p $(FOURSTATE_DIR)/src
	$(call design_list,d["files"] + [m for x in d["macros"] for m in x.get("model") or []]) \
	  > $(FOURSTATE_DIR)/sources.txt
	@if [ -n "$(FOURSTATE_PATCH)" ]; then \
	  xargs -a $(FOURSTATE_DIR)/sources.txt cp --parents -t $(FOURSTATE_DIR)/src; \
	  patch -d $(FOURSTATE_DIR)/src -p1 --quiet < "$(FOURSTATE_PATCH)"; \
	  sed 's|^|$(FOURSTATE_DIR)/src/|' $(FOURSTATE_DIR)/sources.txt > $(FOURSTATE_DIR)/files.f; \
	else \
	  cp $(FOURSTATE_DIR)/sources.txt $(FOURSTATE_DIR)/files.f; \
	fi
	echo tests/fourstate/$(LEVEL)_xcheck.sv >> $(FOURSTATE_DIR)/files.f
	@if $(FOURSTATE_RUN) -f $(FOURSTATE_DIR)/files.f --top $(LEVEL)_xcheck +period_ns=$(PERIOD_NS) \
	     > $(FOURSTATE_DIR)/run.log 2>&1 && grep -qx "FOURSTATE PASS $(LEVEL)" $(FOURSTATE_DIR)/run.log; then \
	  grep -E "cycles checked|^FOURSTATE" $(FOURSTATE_DIR)/run.log; \
	else \
	  grep -E "^unknown|^burst|^no |^the |cycles checked" $(FOURSTATE_DIR)/run.log || tail -20 $(FOURSTATE_DIR)/run.log; \
	  echo "FOURSTATE FAIL $(LEVEL) ($(FOURSTATE_DIR)/run.log)"; \
	  exit 1; \
	fi

# SLICE LATENCY
# The slice alone takes one strip batch of four indices on tag banks 0 to 3
# after the tag scrub. The testbench counts the edges from the batch-buffer
# macro's read of its word to the vertex-list macro's first write and fails
# above its limit. It reaches into the slice's macros, which the sign-off
# testbench may not, so it runs here.
LATENCY_DIR = build/latency

latency: DESIGN = designs/gfe_slice.json
latency:
	@mkdir -p $(LATENCY_DIR)
	$(call design_list,d["files"] + [m for x in d["macros"] for m in x.get("model") or []]) \
	  > $(LATENCY_DIR)/files.f
	printf '%s\n' tb/ref/gfe_ref_pkg.sv tests/latency/gfe_slice_latency_tb.sv >> $(LATENCY_DIR)/files.f
	@if $(SIM_RUN) -f $(LATENCY_DIR)/files.f --top gfe_slice_latency_tb +period_ns=$(PERIOD_NS) \
	     > $(LATENCY_DIR)/run.log 2>&1 && grep -qx "LATENCY PASS [0-9]*" $(LATENCY_DIR)/run.log; then \
	  grep -E "^FIGURE latency_cycles|^LATENCY" $(LATENCY_DIR)/run.log; \
	else \
	  grep -E "^FIGURE latency_cycles|^LATENCY" $(LATENCY_DIR)/run.log || tail -20 $(LATENCY_DIR)/run.log; \
	  echo "LATENCY FAIL ($(LATENCY_DIR)/run.log)"; \
	  exit 1; \
	fi

# SCAN SHIFT CHECK
# The placed netlist shifts a pattern through every chain with scan_en high
# and the clocks at the shift period, and each scan output must return it
# after the chain's length, inverted once for each flop and inverter on the
# way. The chain list comes from the same database. The top runs the slices'
# own placed netlist, so the slice is written first. SCANFLUSH_EDIT names a
# script in tests/cases/ that edits the database after its chains are listed,
# for a case that must fail.
SCANFLUSH_EDIT ?=
SCANFLUSH_ROOT = build/scanflush
SCANFLUSH_DIR = $(SCANFLUSH_ROOT)/$(LEVEL)$(if $(SCANFLUSH_EDIT),-$(basename $(notdir $(SCANFLUSH_EDIT))))
SCANFLUSH_CELLS = $(SCANFLUSH_ROOT)/cells
KIT_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# The kit models the RVT cells only. The LVT and SLVT ones behave the same,
# so each file is copied under their names too. The simulator must see the
# flops' primitives before the cells that use them unnamed, so they move to
# a file of their own at the head of the list.
$(SCANFLUSH_CELLS)/cells.f:
	@mkdir -p $(SCANFLUSH_CELLS)
	sed -n '/^primitive/,/^endprimitive/p' $(KIT_MODELS)/asap7sc7p5t_*_RVT_*.v > $(SCANFLUSH_CELLS)/primitives.v
	for model in $(KIT_MODELS)/asap7sc7p5t_*_RVT_*.v; do \
	  for vt in R L SL; do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e '/^primitive/,/^endprimitive/d' $$model \
	      > $(SCANFLUSH_CELLS)/$${vt}_$$(basename $$model); \
	  done; \
	done
	cp $(KIT_MODELS)/empty.v $(SCANFLUSH_CELLS)/empty.v
	{ echo $(SCANFLUSH_CELLS)/primitives.v; \
	  ls $(SCANFLUSH_CELLS)/*_asap7sc7p5t_*.v $(SCANFLUSH_CELLS)/empty.v | sed 's/^/-v /'; } > $@

scanflush: $(SCANFLUSH_CELLS)/cells.f
	$(if $(BLACKBOXES),$(MAKE) --no-print-directory LEVEL=gfe_slice SCANFLUSH_EDIT= scanflush)
	@rm -rf $(SCANFLUSH_DIR)
	@mkdir -p $(SCANFLUSH_DIR)
	@GFE_LEVEL=$(LEVEL) GFE_BUILD=$(BUILD) GFE_DATABASE=$(BUILD)/$(CHECK_STAGE).odb SCANFLUSH_DIR=$(SCANFLUSH_DIR) SCANFLUSH_EDIT=$(SCANFLUSH_EDIT) \
	  $(PNR_RUN) tests/scan/chains.tcl > $(SCANFLUSH_DIR)/chains.log 2>&1 \
	  || { tail -20 $(SCANFLUSH_DIR)/chains.log; echo "SCANFLUSH FAIL"; exit 1; }
	@grep -E '^chain|^edit' $(SCANFLUSH_DIR)/chains.log
	{ echo $(SCANFLUSH_DIR)/netlist.v; \
	  $(if $(BLACKBOXES),echo $(SCANFLUSH_ROOT)/gfe_slice/netlist.v;) \
	  $(call design_list,[m for x in d["macros"] for m in x.get("model") or []]); \
	  cat $(SCANFLUSH_CELLS)/cells.f; \
	  echo tests/scan/scan_flush.sv; \
	  echo tests/scan/$(LEVEL)_scanflush.sv; } > $(SCANFLUSH_DIR)/files.f
	@if $(SCANFLUSH_RUN) -f $(SCANFLUSH_DIR)/files.f --top $(LEVEL)_scanflush +chains=$(SCANFLUSH_DIR)/shift.txt \
	     > $(SCANFLUSH_DIR)/run.log 2>&1 && grep -qx "SCANFLUSH PASS $(LEVEL)" $(SCANFLUSH_DIR)/run.log; then \
	  grep -E '^chain|cycles$$|^SCANFLUSH' $(SCANFLUSH_DIR)/run.log; \
	else \
	  grep -E '^chain|cycles$$' $(SCANFLUSH_DIR)/run.log || tail -20 $(SCANFLUSH_DIR)/run.log; \
	  echo "SCANFLUSH FAIL $(LEVEL) ($(SCANFLUSH_DIR)/run.log)"; \
	  exit 1; \
	fi

# PORT REGISTER CLOCKS
# The mean register clock arrival and each core-clock port register's
# distance from it on the final layout, one corner a session. PORT_EDIT names
# a script in tests/cases/ that edits the database first, for a case that
# must fail.
PORT_EDIT ?=
PORT_DIR = build/portclock/$(LEVEL)$(if $(PORT_EDIT),-$(basename $(notdir $(PORT_EDIT))))

portclock:
	@mkdir -p $(PORT_DIR)
	@failed=0; \
	for corner in slow fast; do \
	  GFE_LEVEL=$(LEVEL) GFE_BUILD=$(BUILD) PORT_CORNER=$$corner PORT_EDIT=$(PORT_EDIT) $(PNR_RUN) tests/clock/port_clocks.tcl \
	    > $(PORT_DIR)/$$corner.log 2>&1 || failed=1; \
	  grep -a -E '^portclock|^PORTCLOCK|^edit' $(PORT_DIR)/$$corner.log || { tail -5 $(PORT_DIR)/$$corner.log; failed=1; }; \
	done; \
	exit $$failed

# SLOT-UPDATE LOOP
# The slice's slot loop against the 60 ps that ECO A needs. SLOT_LOOP_EDIT
# names a script in tests/cases/ that edits the database first, for a case
# that must fail.
SLOT_LOOP_EDIT ?=

slot-loop:
	@mkdir -p build/slot-loop
	@GFE_LEVEL=gfe_slice GFE_BUILD=build/gfe_slice SLOT_LOOP_EDIT=$(SLOT_LOOP_EDIT) $(PNR_RUN) tests/timing/slot_loop.tcl \
	  > build/slot-loop/run.log 2>&1 && status=0 || status=$$?; \
	grep -a -E '^slot loop|^SLOTLOOP|^edit' build/slot-loop/run.log || tail -5 build/slot-loop/run.log; \
	exit $$status

# FLAT TIMING
# The top with the slices' own netlists and wires under it, one corner a
# session. FLAT_SDC names other constraints, for a case that must fail.
FLAT_SDC ?=
FLAT_DIR = build/flat$(if $(FLAT_SDC),-$(basename $(notdir $(FLAT_SDC))))

flat:
	@mkdir -p $(FLAT_DIR)
	@failed=0; \
	for corner in slow fast; do \
	  FLAT_CORNER=$$corner FLAT_OUT=$(FLAT_DIR) FLAT_SDC=$(FLAT_SDC) $(PNR_RUN) tests/flat/flat_timing.tcl \
	    > $(FLAT_DIR)/$$corner.log 2>&1 || failed=1; \
	  grep -a -E '^flat|^FLAT' $(FLAT_DIR)/$$corner.log || { tail -5 $(FLAT_DIR)/$$corner.log; failed=1; }; \
	done; \
	exit $$failed

# FREE M7 TRACKS
# No wire or via of the final top on the tracks kept free for the chip.
TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
FREE_TRACKS_DEF ?= $(BUILD)/8_final.def

free-tracks:
	python3 tests/route/free_tracks.py $(FREE_TRACKS_DEF) $(TECH_LEF)

# TOP DROP WITH THE SLICES' CURRENT ON THEIR PINS
# The top's static drop at the sign-off run's workload, each slice drawing its
# own run's power over its supply pins. It reads both levels' sign-off output;
# DROP_CONFIG names the top's configuration and DROP_SLICE_REPORT the
# slice's run (the ECO revisions give theirs).
DROP_SIGNOFF ?= build/signoff
DROP_CONFIG ?= gfe_top
DROP_SLICE_REPORT ?= $(DROP_SIGNOFF)/gfe_slice/report.json
DROP_EDIT ?=

drop:
	GFE_BUILD=build/gfe_top DROP_POWER=$(DROP_SIGNOFF)/$(DROP_CONFIG)/power/instances.tsv \
	DROP_SLICE_MW=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
	  $(DROP_SLICE_REPORT)) \
	DROP_SOURCES=signoff/gfe_top_bumps.toml DROP_EDIT=$(DROP_EDIT) \
	$(PNR_RUN) tests/power/drop.tcl > build/gfe_top/drop.log 2>&1 || failed=1; \
	grep -a -E '^(workload|case|drop|DROP)' build/gfe_top/drop.log || { tail -5 build/gfe_top/drop.log; failed=1; }; \
	exit $${failed:-0}

# ROUTED LEVEL
# Fails on any router violation or negative routed slack.
check-route: $(BUILD)/7_route.odb
	python3 flow/check_route.py $(BUILD)

# PICTURE
# The layout pictures in doc/images come from this target, from the final
# layout unless PICTURE_STAGE names another stage. The display controls
# act only in the gui, which runs without a display.
PICTURE_STAGE ?= 8_final
PICTURE_WIDTH ?= $(if $(filter gfe_top,$(LEVEL)),1600,800)

picture:
	@mkdir -p doc/images $(BUILD)/logs
	QT_QPA_PLATFORM=offscreen GFE_LEVEL=$(LEVEL) GFE_BUILD=$(BUILD) GFE_STAGE=$(PICTURE_STAGE) \
	  GFE_WIDTH=$(PICTURE_WIDTH) GFE_IMAGE=$(CURDIR)/doc/images/$(LEVEL)_layout.png \
	  openroad -gui -exit -no_init -no_splash -threads $(THREADS) flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/picture.log; exit 1; }

# CELL TABLE
# Cells and flops of both levels by unit, from synthesis and the final
# layout, as the tables of the specification's size section.
CELL_TABLE_gfe_slice = --split resolve
CELL_TABLE_gfe_top = --block gfe_slice

cell-table:
	@$(foreach level,$(LEVELS),python3 flow/cell_table.py --title "$(level)" $(CELL_TABLE_$(level)) \
	  build/$(level)/1_synth.v build/$(level)/8_final.v;)

# ECO REVISIONS
# An ECO is a patch in eco/ against the repository's root. It is applied to a
# copy of the sources in build/ECO/src, so the frozen RTL stays as it is, and
# the copy's own make runs the bench and synthesis with the same scripts and
# variables as the base. Results go to build/ECO/build, which outlives the
# copy. The level is the ECO's own unless LEVEL is given. At the top the copy
# reads the base slice's views, because neither top ECO touches the slice.
ECO ?=
ECO_LEVEL_eco_a = gfe_slice
ECO_LEVEL_eco_b = gfe_top
ECO_LEVEL = $(if $(filter command line,$(origin LEVEL)),$(LEVEL),$(ECO_LEVEL_$(ECO)))
ECO_PATCH = eco/$(ECO).patch
ECO_DIR = build/$(ECO)
ECO_TREES = Makefile tools flow rtl tb designs constraints macros doc signoff tests proto runs
ECO_MAKE = $(MAKE) --no-print-directory -C $(ECO_DIR)/src LEVEL=$(ECO_LEVEL) THREADS=$(THREADS)

eco-copy:
	@if [ -z "$(ECO)" ] || [ ! -f $(ECO_PATCH) ] || [ -z "$(ECO_LEVEL)" ]; then \
	  echo "error: give ECO as the name of a patch in eco/, and LEVEL unless the ECO has its own" >&2; exit 1; \
	fi
	rm -rf $(ECO_DIR)/src
	mkdir -p $(ECO_DIR)/src $(ECO_DIR)/build
	cp -r $(ECO_TREES) $(ECO_DIR)/src/
	ln -s ../build $(ECO_DIR)/src/build
	patch -d $(ECO_DIR)/src -p1 --fuzz=0 --dry-run < $(ECO_PATCH) > $(ECO_DIR)/patch.log \
	  || { cat $(ECO_DIR)/patch.log; echo "error: $(ECO_PATCH) does not apply" >&2; exit 1; }
	patch -d $(ECO_DIR)/src -p1 --fuzz=0 --no-backup-if-mismatch < $(ECO_PATCH) >> $(ECO_DIR)/patch.log
	@if [ $(ECO_LEVEL) = gfe_top ] && [ ! -e $(ECO_DIR)/build/gfe_slice ]; then \
	  ln -s $(CURDIR)/build/gfe_slice $(ECO_DIR)/build/gfe_slice; \
	fi
	@echo "$(ECO) applied to $(ECO_DIR)/src for $(ECO_LEVEL)"

eco-bench: eco-copy
	$(ECO_MAKE) bench

eco-synth: eco-copy
	$(ECO_MAKE) synth

# ECO LAYOUT
# A functional ECO goes into the base's routed database as a netlist edit,
# since a fresh synthesis moves thousands of cells. The ECO's patch script
# (flow/ECO_cones.py) finds the registers, memory pins and ports whose
# function the patch changes, copies their fan-in logic from the ECO's
# synthesis down to nets that the base already has, and writes the edit for
# the ECO's stage script (flow/ECO.tcl). That script applies it to the
# base's final database and places, repairs and routes only what changed.
# The base's final stage, the GDS merge and the views follow in the ECO's
# build folder. The base stays as it is.
ECO_BUILD = $(ECO_DIR)/build/$(ECO_LEVEL)
ECO_BASE = build/$(ECO_LEVEL)
eco_cell_libs = $(foreach vt,$(1),$(foreach group,$(2),$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
ECO_MACRO_LIBS = $(foreach macro,fakeram7_64x256 fakeregfile_64x64 fakeram7_128x64,$(LIB_DIR)/$(macro).lib)

# ECO A: the packing tie cell is swapped in place, and the spares stay.
ECO_PATCH_eco_a = python3 flow/eco_a_cones.py $(ECO_BASE)/8_final.v $(ECO_BUILD)/1_synth.v --top $(ECO_LEVEL) \
  --liberty $(call eco_cell_libs,LVT RVT SLVT,INVBUF SIMPLE AO OA SEQ) $(ECO_MACRO_LIBS) --swap u_pack_tie/_2_ TIEHIx1_ASAP7_75t_L H --hold scan_en 0 \
  --ignore 'scan_*' --keep 'spare_*' --prefix eco_a --verbose 20 --edits $(ECO_BUILD)/eco_a_edits.tcl
ECO_SUMMARY_eco_a = ^(cells|endpoints|origins|substitutions|copied)

# ECO B: the ring node's CONTROL write and read decode a full flit, which
# random patterns never reach, so its two registers are named, and so is the
# distributor's order count, whose upper bits change only on a long carry.
# The credit flags are new registers beside the base's own credit flags,
# which the long wires from the credit counters already reach; the spare
# flops lie about 100 um further west, and stay unused. The core's copy of
# SKIP stands beside the distributor's turn, which it is read with: its own
# unit's registers are 150 um west, and on their clock leaf it broke the
# clock slew limit.
ECO_PATCH_eco_b = python3 flow/eco_b_cones.py $(ECO_BASE)/8_final.v $(ECO_BUILD)/1_synth.v --top $(ECO_LEVEL) \
  $(addprefix --lib ,$(call eco_cell_libs,RVT LVT SLVT,AO INVBUF OA SIMPLE SEQ)) --hold scan_en=0 --skip-target '(^|/)scan_(in|out)' \
  --target 'ring_node\.written' --target 'ring_node\.middle_data\\\[0\\\]' --target 'distributor\.orders_held' \
  --beside 'short_of_credits=has_credit' --beside '^ring_crossing\.skip_short.*=distributor.turn\[0\]$$_DFFE_PP_' \
  --tcl $(ECO_BUILD)/eco_patch.tcl
ECO_SUMMARY_eco_b = ^(targets|patch|dead)

eco-layout:
	@if [ -z "$(ECO_SUMMARY_$(ECO))" ] || [ ! -f flow/$(ECO).tcl ]; then \
	  echo "error: give ECO as an ECO with a patch script and a stage in flow/$(ECO).tcl" >&2; exit 1; \
	fi
	@if [ ! -f $(ECO_BUILD)/1_synth.v ]; then $(MAKE) --no-print-directory eco-synth ECO=$(ECO) THREADS=$(THREADS); fi
	@mkdir -p $(ECO_BUILD)/logs
	$(ECO_PATCH_$(ECO)) > $(ECO_BUILD)/logs/eco_cones.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/eco_cones.log; exit 1; }
	grep -E '$(ECO_SUMMARY_$(ECO))' $(ECO_BUILD)/logs/eco_cones.log
	GFE_LEVEL=$(ECO_LEVEL) GFE_BASE=$(ECO_BASE) GFE_BUILD=$(ECO_BUILD) GFE_THREADS=$(THREADS) $(PNR_RUN) flow/$(ECO).tcl \
	  > $(ECO_BUILD)/logs/7_route.log 2>&1 || { tail -30 $(ECO_BUILD)/logs/7_route.log; exit 1; }
	GFE_LEVEL=$(ECO_LEVEL) GFE_BUILD=$(ECO_BUILD) GFE_THREADS=$(THREADS) $(PNR_RUN) flow/8_final.tcl \
	  > $(ECO_BUILD)/logs/8_final.log 2>&1 || { tail -30 $(ECO_BUILD)/logs/8_final.log; exit 1; }
	$(PYTHON_EXE) flow/gds.py $(ECO_BUILD)/8_final.def $(ECO_BUILD)/$(ECO_LEVEL).gds $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  $$(cat $(ECO_BUILD)/8_final.streams) > $(ECO_BUILD)/logs/gds.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/gds.log; exit 1; }
	for corner in $(VIEW_CORNERS); do \
	  GFE_LEVEL=$(ECO_LEVEL) GFE_BUILD=$(ECO_BUILD) GFE_CORNER=$$corner GFE_VIEW_STAGE=8_final $(PNR_RUN) flow/abstract.tcl \
	    > $(ECO_BUILD)/logs/abstract_$$corner.log 2>&1 || { tail -30 $(ECO_BUILD)/logs/abstract_$$corner.log; exit 1; }; \
	done

# ECO REVISION AT THE TOP
# The ECO A revision is the ECO A slice under the base top. The top's layout
# stays as it is, so its build folder is copied into the ECO's, and its GDS
# and its views are made again there, with the ECO's slice. Sign-off times
# the top again with the ECO's slice views (signoff/gfe_top_eco_a.toml, run
# in the ECO's copy).
eco-top:
	@if [ "$(ECO_LEVEL)" != gfe_slice ] || [ ! -f $(ECO_DIR)/build/gfe_slice/gfe_slice.gds ]; then \
	  echo "error: give ECO as a slice ECO whose layout is built (make eco-layout ECO=$(ECO))" >&2; exit 1; \
	fi
	@if [ ! -d $(ECO_DIR)/src ]; then $(MAKE) --no-print-directory eco-copy ECO=$(ECO); fi
	rm -rf $(ECO_DIR)/build/gfe_top
	cp -a build/gfe_top $(ECO_DIR)/build/gfe_top
	rm -f $(ECO_DIR)/build/gfe_top/gfe_top.gds
	cd $(ECO_DIR)/src && $(PYTHON_EXE) flow/gds.py build/gfe_top/8_final.def build/gfe_top/gfe_top.gds \
	  $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt $$(cat build/gfe_top/8_final.streams) \
	  > build/gfe_top/logs/gds.log 2>&1 || { tail -20 build/gfe_top/logs/gds.log; exit 1; }
	tail -2 $(ECO_DIR)/build/gfe_top/logs/gds.log
	cd $(ECO_DIR)/src && for corner in $(VIEW_CORNERS); do \
	  GFE_LEVEL=gfe_top GFE_BUILD=build/gfe_top GFE_CORNER=$$corner GFE_VIEW_STAGE=8_final $(PNR_RUN) flow/abstract.tcl \
	    > build/gfe_top/logs/abstract_$$corner.log 2>&1 || { tail -30 build/gfe_top/logs/abstract_$$corner.log; exit 1; }; \
	done

# SUPPLY FEED POINTS
# The top's [power] sources, at the chip's bumps on its M9 straps. The grid
# lays each group of straps ground first.
signoff/gfe_top_bumps.toml: flow/bumps.py flow/settings/gfe_top.tcl
	python3 flow/bumps.py flow/settings/gfe_top.tcl $@ --bump-pitch 50 --pad 16 --nets VSS VDD

bumps: signoff/gfe_top_bumps.toml

# PROTOCOL MODELS
model:
	$(MAKE) -C proto model BUILD=$(abspath build/proto) THREADS=$(THREADS)

# SIGN-OFF
# The early run judges the latest placed layout, or the netlist before there
# is one.
EARLY_INPUT = $(firstword $(wildcard $(BUILD)/5_place.def $(BUILD)/4_scan.def $(BUILD)/3_pdn.def $(BUILD)/2_floorplan.def) $(BUILD)/1_synth.v)

EARLY_OUT ?= build/signoff-early/$(LEVEL)

early:
	signoff run $(CONFIG) --early $(EARLY_INPUT) -j $(THREADS) --out $(EARLY_OUT)

# Every level from its sources to GDS, each level's whole sign-off run (the
# slice first, since the top's run reads its report), and the project's own
# checks, for the base and then for each ECO revision. Every step runs, and
# the target fails if any did.
SLICE_CHECKS = check-floorplan fourstate latency scanflush portclock slot-loop
TOP_CHECKS = check-floorplan fourstate scanflush portclock free-tracks

# The sign-off command's jobs are its own: the layout keeps THREADS, which
# its results depend on, and the top's DRC wants many more jobs.
# SIGNOFF_FLAGS = --record renews runs/signoff.csv from this run.
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_FLAGS ?=
SIGNOFF_ECOS ?= eco_a eco_b

signoff:
	@failed=0; \
	$(MAKE) LEVEL=gfe_slice final views || failed=1; \
	signoff run signoff/gfe_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed=1; \
	for check in $(SLICE_CHECKS); do $(MAKE) LEVEL=gfe_slice $$check || failed=1; done; \
	$(MAKE) LEVEL=gfe_top final || failed=1; \
	for check in $(TOP_CHECKS); do $(MAKE) LEVEL=gfe_top $$check || failed=1; done; \
	$(MAKE) flat || failed=1; \
	signoff run signoff/gfe_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed=1; \
	$(MAKE) drop || failed=1; \
	for eco in $(SIGNOFF_ECOS); do $(MAKE) signoff-eco ECO=$$eco || failed=1; done; \
	exit $$failed

# ECO REVISIONS' HAND-OFF
# Both levels of an ECO revision, from the ECO's copy into build/handoff/ECO.
eco-views:
	for level in $(LEVELS); do \
	  $(ECO_IN_COPY) handoff LEVEL=$$level REVISION=$(ECO) HANDOFF=../../handoff/$(ECO)/$$level || exit 1; \
	done

# ECO REVISIONS' SIGN-OFF
# Each ECO revision is laid out from the base's final databases and signed off
# at both levels in the ECO's copy, whose build/signoff holds the reports. ECO
# A gives the revision's slice and the base top over it, ECO B the revision's
# top over the base slice, whose run is the base's own.
ECO_SIGNOFF_FLAGS = -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
# A recording run in the ECO's copy writes the copy's runs/signoff.csv, which
# starts as the project's and is copied back after each run.
ECO_SIGNOFF = cp runs/signoff.csv $(ECO_DIR)/src/runs/signoff.csv && \
  (cd $(ECO_DIR)/src && signoff run signoff/$(1).toml $(ECO_SIGNOFF_FLAGS)); \
  status=$$?; cp $(ECO_DIR)/src/runs/signoff.csv runs/signoff.csv; [ $$status = 0 ]
ECO_IN_COPY = $(MAKE) --no-print-directory -C $(ECO_DIR)/src THREADS=$(THREADS) CHECK_STAGE=8_final
ECO_TOP_CONFIG_eco_a = gfe_top_eco_a
ECO_TOP_CONFIG_eco_b = gfe_top_eco_b
ECO_SLICE_REPORT_eco_a = build/signoff/gfe_slice_eco_a/report.json
ECO_SLICE_REPORT_eco_b = ../../signoff/gfe_slice/report.json

signoff-eco:
	@failed=0; \
	$(MAKE) eco-layout ECO=$(ECO) THREADS=$(THREADS) || failed=1; \
	if [ $(ECO_LEVEL) = gfe_slice ]; then \
	  { $(call ECO_SIGNOFF,gfe_slice_$(ECO)); } || failed=1; \
	  for check in $(SLICE_CHECKS); do $(ECO_IN_COPY) LEVEL=gfe_slice $$check || failed=1; done; \
	  $(MAKE) eco-top ECO=$(ECO) || failed=1; \
	fi; \
	for check in $(TOP_CHECKS); do $(ECO_IN_COPY) LEVEL=gfe_top $$check || failed=1; done; \
	$(ECO_IN_COPY) flat || failed=1; \
	{ $(call ECO_SIGNOFF,$(ECO_TOP_CONFIG_$(ECO))); } || failed=1; \
	$(ECO_IN_COPY) drop DROP_CONFIG=$(ECO_TOP_CONFIG_$(ECO)) DROP_SLICE_REPORT=$(ECO_SLICE_REPORT_$(ECO)) || failed=1; \
	exit $$failed

# CONTINUOUS INTEGRATION
# Every check is a target that records pass or fail in its own file and never
# stops the others. A check whose needs did not pass fails without running.
# The order lets the slice's early run and equivalence go beside the top's
# layout, and the function checks beside synthesis.
CI_DIR = build/ci
CI_JOBS ?= 3
CI_CHECKS = \
  $(foreach level,$(LEVELS),$(foreach step,function fourstate synth floorplan pdn scan place check_floorplan early \
    scanflush cts route check_route final equiv,$(level).$(step))) \
  gfe_slice.latency gfe_slice.views gfe_top.free_tracks

define ci_check
$(CI_DIR)/status/$(1): $(foreach need,$(2) $(3),$(CI_DIR)/status/$(need))
	@mkdir -p $(CI_DIR)/status $(CI_DIR)/logs
	@start=$$$$SECONDS; \
	for need in $(2); do \
	  if [ "$$$$(cut -d' ' -f1 $(CI_DIR)/status/$$$$need)" != pass ]; then \
	    echo "fail 0 needs $$$$need" > $$@; echo "FAIL $(1) (needs $$$$need)"; exit 0; \
	  fi; \
	done; \
	if $(4) > $(CI_DIR)/logs/$(1).log 2>&1; then \
	  echo "pass $$$$((SECONDS - start))" > $$@; echo "pass $(1) ($$$$((SECONDS - start)) s)"; \
	else \
	  echo "fail $$$$((SECONDS - start))" > $$@; echo "FAIL $(1) ($$$$((SECONDS - start)) s, $(CI_DIR)/logs/$(1).log)"; \
	  tail -12 $(CI_DIR)/logs/$(1).log | sed 's/^/    /'; \
	fi
endef

ci_make = $(MAKE) --no-print-directory LEVEL=$(1)
ci_function = signoff run signoff/$(1).toml --only lock,design,bench,mutants -j $(THREADS) --out build/signoff-ci/$(1)
ci_early = $(call ci_make,$(1)) early EARLY_OUT=build/signoff-ci/$(1).early

$(foreach level,$(LEVELS),$(eval $(call ci_check,$(level).function,,,$(call ci_function,$(level)))))
$(foreach level,$(LEVELS),$(eval $(call ci_check,$(level).fourstate,,,$(call ci_make,$(level)) fourstate)))
$(eval $(call ci_check,gfe_slice.latency,,,$(call ci_make,gfe_slice) latency))

# The slice goes to GDS and its views first; the top's synthesis reads them.
$(eval $(call ci_check,gfe_slice.synth,,,$(call ci_make,gfe_slice) synth))
$(eval $(call ci_check,gfe_top.synth,gfe_slice.views,,$(call ci_make,gfe_top) synth))
$(eval $(call ci_check,gfe_slice.views,gfe_slice.final,,$(call ci_make,gfe_slice) views))

$(foreach level,$(LEVELS),$(eval $(call ci_check,$(level).floorplan,$(level).synth,,$(call ci_make,$(level)) floorplan)))
$(foreach level,$(LEVELS),$(eval $(call ci_check,$(level).pdn,$(level).floorplan,,$(call ci_make,$(level)) pdn)))
$(foreach level,$(LEVELS),$(eval $(call ci_check,$(level).scan,$(level).pdn,,$(call ci_make,$(level)) scan)))
$(foreach level,$(LEVELS),$(eval $(call ci_check,$(level).place,$(level).scan,,$(call ci_make,$(level)) place)))
$(foreach level,$(LEVELS),$(eval $(call ci_check,$(level).check_floorplan,$(level).place,,$(call ci_make,$(level)) check-floorplan)))
$(foreach level,$(LEVELS),$(eval $(call ci_check,$(level).early,$(level).synth $(level).place,,$(call ci_early,$(level)))))
$(foreach level,$(LEVELS),$(eval $(call ci_check,$(level).cts,$(level).place,,$(call ci_make,$(level)) cts)))
$(foreach level,$(LEVELS),$(eval $(call ci_check,$(level).route,$(level).cts,,$(call ci_make,$(level)) route)))
$(foreach level,$(LEVELS),$(eval $(call ci_check,$(level).check_route,$(level).route,,$(call ci_make,$(level)) check-route)))
$(foreach level,$(LEVELS),$(eval $(call ci_check,$(level).final,$(level).route,,$(call ci_make,$(level)) final)))
$(foreach level,$(LEVELS),$(eval $(call ci_check,$(level).equiv,$(level).synth $(level).final,,$(call ci_make,$(level)) equiv)))

$(eval $(call ci_check,gfe_slice.scanflush,gfe_slice.place,,$(call ci_make,gfe_slice) scanflush))
$(eval $(call ci_check,gfe_top.scanflush,gfe_top.place gfe_slice.scanflush,,$(call ci_make,gfe_top) scanflush))
$(eval $(call ci_check,gfe_top.free_tracks,gfe_top.final,,$(call ci_make,gfe_top) free-tracks))

ci:
	@rm -rf $(CI_DIR)/status $(CI_DIR)/logs
	@$(MAKE) --no-print-directory -k -j $(CI_JOBS) $(addprefix $(CI_DIR)/status/,$(CI_CHECKS)) || true
	@passed=0; failed=0; \
	for check in $(CI_CHECKS); do \
	  if [ "$$(cut -d' ' -f1 $(CI_DIR)/status/$$check 2>/dev/null)" = pass ]; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf $(BUILD)
