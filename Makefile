DESIGN ?= eutin_es
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

-include tools/tools.mk
-include tools/pnr.mk
-include model/model.mk
-include scripts/checks.mk
-include tests/clock_switch/clock_switch.mk
-include tests/bench_grade/bench_grade.mk
-include tests/resets/resets.mk
-include tb/bench.mk

# The flow builds at the 1.1 GHz grade that its settings give, so a CLK_SYS_PS left in the shell
# must not reach it. Sessions of another grade set it on their own command line.
unexport CLK_SYS_PS

NETLIST = build/synth/$(DESIGN).v
SDC = constraints/func_a.sdc
export NETLIST SDC

OPENROAD = openroad
SIGNOFF = signoff

.PHONY: synth floorplan pdn place picture early flow-ci check-floorplan check-floorplan-bad bench equiv-placed \
  model cts route gds ci handoff signoff picture-final clean-layout FORCE

# stage inputs
# A stage runs again when the content of one of its inputs or of the stage
# before it changes. The stamps hold checksums and are rewritten only then.
FLOORPLAN_INPUTS = $(NETLIST) $(wildcard constraints/*.sdc) tools/pnr.mk flow/common.tcl tools/pnr_hooks.tcl \
  flow/settings/common.tcl flow/settings/floorplan.tcl flow/settings/scan.tcl \
  flow/settings/pins.tcl flow/floorplan.tcl flow/scan_swap.tcl
PDN_INPUTS = flow/common.tcl tools/pnr_hooks.tcl flow/settings/common.tcl flow/settings/pdn.tcl flow/pdn.tcl
PLACE_INPUTS = $(wildcard constraints/*.sdc) flow/common.tcl tools/pnr_hooks.tcl flow/settings/common.tcl \
  flow/settings/scan.tcl flow/settings/place.tcl flow/settings/spares.tcl flow/place.tcl flow/scan_stitch.tcl \
  flow/gate_place.tcl flow/spares.tcl flow/report_layout.tcl

stamp = mkdir -p $(dir $(1)) && md5sum $(2) > $(1).new && \
  { cmp -s $(1).new $(1) && rm $(1).new || mv $(1).new $(1); }

build/floorplan/floorplan.md5: $(NETLIST) FORCE
	@$(call stamp,$@,$(FLOORPLAN_INPUTS))

build/floorplan/pdn.md5: build/floorplan/floorplan.md5 FORCE
	@$(call stamp,$@,$< $(PDN_INPUTS))

build/place/place.md5: build/floorplan/pdn.md5 FORCE
	@$(call stamp,$@,$< $(PLACE_INPUTS))

# stages
synth: $(NETLIST)

build/floorplan/$(DESIGN).odb: build/floorplan/floorplan.md5
	$(call pnr_stage,flow/floorplan.tcl,build/floorplan/floorplan.log)

build/floorplan/$(DESIGN).pdn.odb: build/floorplan/pdn.md5 build/floorplan/$(DESIGN).odb
	$(call pnr_stage,flow/pdn.tcl,build/floorplan/pdn.log)

build/place/$(DESIGN).odb: build/place/place.md5 build/floorplan/$(DESIGN).pdn.odb
	$(call pnr_stage,flow/place.tcl,build/place/place.log)
	cat build/place/$(DESIGN).slack.rpt

build/place/$(DESIGN).def: build/place/$(DESIGN).odb

floorplan: build/floorplan/$(DESIGN).pdn.odb

pdn: build/floorplan/$(DESIGN).pdn.odb

place: build/place/$(DESIGN).odb

# pictures of the placed layout, drawn by OpenROAD from the DEF
build/place/$(DESIGN).png: build/place/$(DESIGN).def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT=$< $(OPENROAD) -exit flow/picture.tcl > build/place/picture.log 2>&1 \
	  || { tail -20 build/place/picture.log; exit 1; }
	magick build/place/$(DESIGN).png -resize 640x -colors 32 build/place/$(DESIGN)_small.png

picture: build/place/$(DESIGN).png

# the routed layout
build/final/$(DESIGN).png: build/final/$(DESIGN).def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT=$< $(OPENROAD) -exit flow/picture.tcl > build/final/picture.log 2>&1 \
	  || { tail -20 build/final/picture.log; exit 1; }
	magick build/final/$(DESIGN).png -resize 640x -colors 32 build/final/$(DESIGN)_small.png

picture-final: build/final/$(DESIGN).png

# checks
check-floorplan: build/place/$(DESIGN).odb
	python3 scripts/check_floorplan.py --settings flow/settings --kit $(PLATFORM_DIR) \
	  --outline build/floorplan/$(DESIGN).outline.rpt --layout build/place/$(DESIGN).layout.rpt

# Each case must fail for its own reason and no other: the bank of pair 1 is
# turned away from its channel, and the core is one row short of the grid fixed
# at RTL freeze. Both are release 1.0's reports with that one change.
check-floorplan-bad:
	@for case in "flipped_bank:g_pair.*u_bank_a.u_macro has its pins to the west" \
	    "core_row_short:core .* is 576.00 rows of 4328.00 sites"; do \
	  name=$${case%%:*}; reason=$${case#*:}; \
	  out=$$(python3 scripts/check_floorplan.py --settings flow/settings --kit $(PLATFORM_DIR) \
	    --outline tests/cases/$$name.outline.rpt --layout tests/cases/$$name.layout.rpt 2>&1); status=$$?; \
	  if [ $$status -ne 1 ]; then echo "$$out"; echo "check_floorplan.py gave $$status on $$name, want 1"; exit 1; fi; \
	  if ! echo "$$out" | grep -q "^FAIL $$reason" || ! echo "$$out" | grep -qx "1 failed"; then \
	    echo "$$out" | grep -v "^PASS"; echo "check_floorplan.py failed on $$name for another reason"; exit 1; \
	  fi; \
	  echo "$$out" | grep "^FAIL"; echo "check_floorplan.py failed on $$name, as it must"; \
	done

flow-ci: synth place check-floorplan check-floorplan-bad

early: build/place/$(DESIGN).def
	$(SIGNOFF) run signoff/$(DESIGN).toml --early build/place/$(DESIGN).def
	$(SIGNOFF) run signoff/$(DESIGN)_1100.toml --early build/place/$(DESIGN).def

# checks of the sources: lock, design description, bench, coverage and mutants
bench:
	$(SIGNOFF) run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff/bench

# the synthesized netlist against the RTL, then the placed one, scan held off,
# against the synthesized one
equiv-placed: build/place/$(DESIGN).odb
	$(MAKE) equiv
	$(MAKE) equiv-step EQ_NETLIST=build/place/$(DESIGN).v EQ_SCAN=1

ci: bench resets resets-bad neighbour-switch-bad gate-activity gate-activity-bad rtl-change-proof rtl-change-proof-bad flow-ci \
  equiv-placed early

# model checking, from its own include
model: model/model.mk

# later stages
ifneq ($(wildcard flow/backend.mk),)
include flow/backend.mk
else
cts route gds:
	@echo "$@: this stage is not built yet"
	@exit 1
endif

# hand-off views: GDS, abstract, netlist with the scan chains stitched, SPEF,
# a timing model for each mode and corner, each mode's constraints as read on
# the final layout, the scan chain order and the insertion figures. RUN names
# the run in the insertion table and the listing (make handoff RUN=r10).
HANDOFF_MODES = func_a func_b shift
RUN ?=

# A hand-off constraint file must stand alone: a line outside comments that
# reads, sources or names a file stops the hand-off.
HANDOFF_OUTSIDE = ^[^\#]*((^|[[:space:];[])(source|read_[a-z_]+|file|open|exec|glob)[[:space:]]|(^|[[:space:]{"])(/|\.\./)[^[:space:]}]|constraints/|::env|info script)

handoff: final gds views view-compare insertion
	rm -rf build/handoff
	mkdir -p build/handoff
	cp build/final/$(DESIGN).gds build/final/$(DESIGN).v build/final/$(DESIGN).spef build/handoff/
	cp build/views/$(DESIGN).lef $(VIEW_LIBS) build/views/$(DESIGN)_scan_chains.txt build/final/$(DESIGN)_spares.txt \
	  build/handoff/
	for lib in $(VIEW_LIBS_1100); do cp $$lib build/handoff/$$(basename $$lib | sed 's/^$(DESIGN)_/$(DESIGN)_1100_/'); done
	for grade in 1000:$(DESIGN) 909:$(DESIGN)_1100; do for mode in $(HANDOFF_MODES); do \
	  name=$${grade#*:}; \
	  CLK_SYS_PS=$${grade%%:*} HANDOFF_NAME=$$name HANDOFF_MODE=$$mode HANDOFF_SPARES=build/final/$(DESIGN)_spares.txt \
	    $(call backend_stage,flow/handoff_sdc.tcl,build/views/sdc_$${name}_$$mode.log); \
	  grep -q "^create_clock" build/handoff/$${name}_$$mode.sdc || { echo "$${name}_$$mode.sdc has no clock"; exit 1; }; \
	  test "$$(grep -c '^set_dont_touch ' build/handoff/$${name}_$$mode.sdc)" -eq \
	    "$$(grep -vc '^#' build/final/$(DESIGN)_spares.txt)" || { \
	    echo "$${name}_$$mode.sdc does not keep every spare"; exit 1; }; \
	done; done
	for mode in $(HANDOFF_MODES); do \
	  grep -q "^create_clock -name clk_sys -period 1000.0000 " build/handoff/$(DESIGN)_$$mode.sdc && \
	  grep -q "^create_clock -name clk_sys -period 909.0000 " build/handoff/$(DESIGN)_1100_$$mode.sdc || { \
	  echo "a $$mode hand-off constraint file has another clk_sys period than its grade"; exit 1; }; \
	done
	@if grep -nE '$(HANDOFF_OUTSIDE)' build/handoff/*.sdc; then \
	  echo "a hand-off constraint file reads or names a file outside build/handoff"; exit 1; \
	fi
	RUN=$(RUN) tclsh scripts/clock_insertion.tcl build/final/insertion_func_a.rpt build/final/insertion_func_b.rpt \
	  build/handoff/$(DESIGN)_insertion.txt > build/views/insertion.log || { cat build/views/insertion.log; exit 1; }
	{ printf '$(DESIGN) hand-off, '; head -1 build/handoff/$(DESIGN)_insertion.txt; } > build/views/listing.txt
	cd build/handoff && md5sum * >> ../views/listing.txt
	mv build/views/listing.txt build/handoff/$(DESIGN)_listing.txt
	ls -l build/handoff

# Every stage from an empty build folder, the whole sign-off run, and the
# project's own checks of what sign-off does not measure.
OWN_CHECKS = check-floorplan check-floorplan-bad insertion check-insertion-bad checks checks-bad scan-enable \
  spare-check spare-check-bad power-groups power-groups-bad lef-compare lef-compare-bad \
  clock-switch clock-switch-netlist clock-switch-bad clock-switch-timed clock-switch-glitch-bad \
  clock-switch-1100 clock-switch-netlist-1100 clock-switch-bad-1100 clock-switch-timed-1100 \
  clock-switch-glitch-bad-1100 clock-switch-grade-bad-1100 bench-1100 bench-1100-netlist bench-1100-bad \
  neighbour-switch-bad gate-activity gate-activity-bad rtl-change-proof rtl-change-proof-bad resets resets-bad model
FINAL_CHECK_FILES = CHECK_NETLIST=build/final/$(DESIGN).v CHECK_DEF=build/final/$(DESIGN).def
SIGNOFF_FLAGS ?=

# Release 2.0's abstract, which lef-compare needs, is rebuilt beside the flow on the other cores.
signoff:
	rm -rf build/synth build/floorplan build/place build/cts build/route build/final build/views build/views_1100 build/handoff
	mkdir -p build
	$(MAKE) lef-2v0 BACKEND_CPUS=8-14 > build/lef_2v0.log 2>&1 & lef=$$!; \
	$(MAKE) -j4 handoff; status=$$?; \
	wait $$lef || { tail -20 build/lef_2v0.log; echo "release 2.0's abstract was not built"; exit 1; }; \
	exit $$status
	$(SIGNOFF) run signoff/$(DESIGN).toml $(SIGNOFF_FLAGS)
	$(SIGNOFF) run signoff/$(DESIGN)_1100.toml $(SIGNOFF_FLAGS)
	$(MAKE) $(OWN_CHECKS) $(FINAL_CHECK_FILES)

clean-layout:
	rm -rf build/floorplan build/place

FORCE:
