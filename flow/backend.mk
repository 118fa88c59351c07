# Stages after placement. Each runs in one session of the router, held to
# eight cores, and is stamped like the stages before it.
BACKEND_CPUS ?= 0-7
KLAYOUT ?= klayout
GDS_ALLOW_EMPTY ?= fake.*
export GDS_ALLOW_EMPTY

backend_stage = taskset -c $(BACKEND_CPUS) $(PNR) -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

.PHONY: cts route eco final gds views insertion insertion-cts check-insertion-bad clean-backend

# stage inputs
CTS_INPUTS = $(wildcard constraints/*.sdc) flow/common.tcl tools/pnr_hooks.tcl flow/settings/common.tcl \
  flow/settings/cts.tcl flow/cts.tcl
ROUTE_INPUTS = $(wildcard constraints/*.sdc) flow/common.tcl tools/pnr_hooks.tcl flow/settings/common.tcl \
  flow/settings/cts.tcl flow/settings/route.tcl flow/route.tcl
ECO_INPUTS = $(wildcard constraints/*.sdc) flow/common.tcl tools/pnr_hooks.tcl flow/settings/common.tcl \
  flow/settings/cts.tcl flow/settings/route.tcl flow/eco.tcl
FINAL_INPUTS = $(wildcard constraints/*.sdc) flow/common.tcl tools/pnr_hooks.tcl flow/settings/common.tcl flow/final.tcl

build/cts/cts.md5: build/place/place.md5 FORCE
	@$(call stamp,$@,$< $(CTS_INPUTS))

build/route/route.md5: build/cts/cts.md5 FORCE
	@$(call stamp,$@,$< $(ROUTE_INPUTS))

build/route/eco.md5: build/route/route.md5 FORCE
	@$(call stamp,$@,$< $(ECO_INPUTS))

build/final/final.md5: build/route/eco.md5 FORCE
	@$(call stamp,$@,$< $(FINAL_INPUTS))

# stages
build/cts/$(DESIGN).odb: build/cts/cts.md5 build/place/$(DESIGN).odb
	$(call backend_stage,flow/cts.tcl,build/cts/cts.log)
	cat build/cts/$(DESIGN).slack.rpt

build/route/$(DESIGN).odb: build/route/route.md5 build/cts/$(DESIGN).odb
	$(call backend_stage,flow/route.tcl,build/route/route.log)
	grep -h "overflow\|took\|violations are left" build/route/route.log || true

build/route/$(DESIGN).eco.odb: build/route/eco.md5 build/route/$(DESIGN).odb
	$(call backend_stage,flow/eco.tcl,build/route/eco.log)
	cat build/route/$(DESIGN).eco_slack.rpt

build/final/$(DESIGN).odb: build/final/final.md5 build/route/$(DESIGN).eco.odb
	$(call backend_stage,flow/final.tcl,build/final/final.log)
	cat build/final/$(DESIGN).slack.rpt

build/final/$(DESIGN).def build/final/$(DESIGN).v build/final/$(DESIGN).spef: build/final/$(DESIGN).odb

# The DEF is written by the final stage, so the GDS follows that stage's database.
build/final/$(DESIGN).gds: build/final/$(DESIGN).odb flow/gds.py
	$(KLAYOUT) -zz -rd design=$(DESIGN) -rd def=build/final/$(DESIGN).def -rd gds=$@ -r flow/gds.py > build/final/gds.log 2>&1 \
	  || { tail -20 build/final/gds.log; exit 1; }

cts: build/cts/$(DESIGN).odb

route: build/route/$(DESIGN).odb

eco: build/route/$(DESIGN).eco.odb

# The final stage times the slow corner. Hold at the fast corner needs that
# corner's own clock latency, so it is timed in a session of its own.
build/final/$(DESIGN).fast.rpt: build/final/$(DESIGN).odb build/final/$(DESIGN).spef flow/timing.tcl
	TIMING_CORNER=fast TIMING_LAYOUT=$< TIMING_SPEF=build/final/$(DESIGN).spef TIMING_REPORT=$@ \
	  $(call backend_stage,flow/timing.tcl,build/final/fast.log)
	cat $@

final: build/final/$(DESIGN).odb build/final/$(DESIGN).fast.rpt

gds: build/final/$(DESIGN).gds

# hand-off views
# A timing model for each mode and corner, each in a session of its own,
# because with several corners loaded a model takes the slow clock-to-output at
# the fast corner too. The abstract comes with the first model.
VIEW_MODES = func_a func_b shift
VIEW_CORNERS = slow typical fast
VIEW_NAMES = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
VIEW_LIBS = $(foreach name,$(VIEW_NAMES),build/views/$(DESIGN)_$(name).lib)
VIEW_CONSTRAINTS = $(patsubst constraints/%,build/views/constraints/%,$(wildcard constraints/*.sdc))
view_corner = $(lastword $(subst _, ,$(1)))
view_mode = $(patsubst %_$(call view_corner,$(1)),%,$(1))

.PHONY: view-compare

# The models are written from copies of the constraints without
# set_driving_cell. The model would count that driver into every arc, clock
# ports too, with the slow library's delay at every corner.
build/views/constraints/%.sdc: constraints/%.sdc
	mkdir -p $(dir $@)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

build/views/$(DESIGN)_%.lib: build/final/$(DESIGN).odb build/final/$(DESIGN).spef flow/views.tcl $(VIEW_CONSTRAINTS)
	CLK_SYS_PS=1000 VIEW_ABSTRACT=1 VIEW_MODE=$(call view_mode,$*) VIEW_CORNER=$(call view_corner,$*) \
	  $(call backend_stage,flow/views.tcl,build/views/$*.log)

# The 1.1 GHz grade's models, from the same layout and constraints with clk_sys at 909 ps, stand
# in a folder of their own under the same file names, and their libraries carry the grade.
VIEW_LIBS_1100 = $(foreach name,$(VIEW_NAMES),build/views_1100/$(DESIGN)_$(name).lib)
VIEW_CONSTRAINTS_1100 = $(patsubst constraints/%,build/views_1100/constraints/%,$(wildcard constraints/*.sdc))

build/views_1100/constraints/%.sdc: constraints/%.sdc
	mkdir -p $(dir $@)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

build/views_1100/$(DESIGN)_%.lib: build/final/$(DESIGN).odb build/final/$(DESIGN).spef flow/views.tcl $(VIEW_CONSTRAINTS_1100)
	CLK_SYS_PS=909 VIEW_DIR=build/views_1100 VIEW_LIBRARY=$(DESIGN)_1100 \
	  VIEW_MODE=$(call view_mode,$*) VIEW_CORNER=$(call view_corner,$*) \
	  $(call backend_stage,flow/views.tcl,build/views_1100/$*.log)

build/views/$(DESIGN).lef: build/views/$(DESIGN)_func_a_slow.lib
	@test -s $@ || { echo "$@ was not written with $<"; exit 1; }

build/views/$(DESIGN)_scan_chains.txt: build/final/$(DESIGN).odb flow/scan_order.tcl
	mkdir -p build/views
	SCAN_ORDER=$@ $(call backend_stage,flow/scan_order.tcl,build/views/scan_order.log)
	grep "^chain" $@

views: $(VIEW_LIBS) $(VIEW_LIBS_1100) build/views/$(DESIGN).lef build/views/$(DESIGN)_scan_chains.txt

# each model against flat timing of the routed layout in its own mode and corner, at each grade:
# $(1) views folder, $(2) clk_sys period in ps. The model side reads the flat side's figures, so
# each mode and corner runs both in turn, and four of them run at a time.
VIEW_COMPARE_JOBS ?= 4
view_compare = rm -rf $(1)/compare; \
  for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do echo "$$mode $$corner"; done; done \
  | xargs -P $(VIEW_COMPARE_JOBS) -L 1 sh -c 'for side in flat model; do \
    log=$(1)/compare_$${side}_$$0_$$1.log; \
    CLK_SYS_PS=$(2) VIEW_DIR=$(1) COMPARE_SIDE=$$side COMPARE_MODE=$$0 COMPARE_CORNER=$$1 \
      taskset -c $(BACKEND_CPUS) $(PNR) -exit flow/view_compare.tcl > $$log 2>&1 || { tail -20 $$log; exit 255; }; \
  done' && tclsh flow/view_compare.tcl $(1)/compare $(1)/view_compare.txt

build/views/view_compare.txt: $(VIEW_LIBS) build/final/$(DESIGN).v flow/view_compare.tcl
	$(call view_compare,build/views,1000)

build/views_1100/view_compare.txt: $(VIEW_LIBS_1100) build/final/$(DESIGN).v flow/view_compare.tcl
	$(call view_compare,build/views_1100,909)

view-compare: build/views/view_compare.txt build/views_1100/view_compare.txt

# clock insertion at every clk_es sink, in both functional modes
# The reports are removed first, so a mode that fails to measure leaves none
# and the check stops on it.
insertion_check = rm -f $(1)/insertion_func_a.rpt $(1)/insertion_func_b.rpt; \
  for mode in func_a func_b; do \
    INSERTION_MODE=$$mode LAYOUT=$(1)/$(DESIGN).odb SPEF=$(2) REPORT=$(1)/insertion_$$mode.rpt \
      taskset -c $(BACKEND_CPUS) $(PNR) -exit scripts/clock_insertion.tcl > $(1)/insertion_$$mode.log 2>&1; \
  done; \
  tclsh scripts/clock_insertion.tcl $(1)/insertion_func_a.rpt $(1)/insertion_func_b.rpt $(1)/insertion.txt

build/final/insertion.txt: build/final/$(DESIGN).odb build/final/$(DESIGN).spef scripts/clock_insertion.tcl
	$(call insertion_check,build/final,build/final/$(DESIGN).spef)

insertion: build/final/insertion.txt

# the trial on the tree before routing, with placement estimates
insertion-cts: build/cts/$(DESIGN).odb scripts/clock_insertion.tcl
	$(call insertion_check,build/cts,)

# Every case must fail: one misses the limits, one is cut short, one has a
# gated flop (a register behind a clock gate) late enough to miss the
# insertion and skew limits, and one says that the tree walk found fewer
# sinks than the registers and macro clock pins counted apart from it.
check-insertion-bad:
	@mkdir -p build/cts
	@tclsh scripts/clock_insertion.tcl tests/cases/insertion_late_func_a.rpt tests/cases/insertion_late_func_b.rpt \
	  build/cts/insertion_late.txt; status=$$?; \
	if [ $$status -ne 1 ]; then echo "clock_insertion.tcl gave $$status on sinks over the limits"; exit 1; fi
	@tclsh scripts/clock_insertion.tcl tests/cases/insertion_late_func_a.rpt tests/cases/insertion_cut_func_b.rpt \
	  build/cts/insertion_cut.txt; status=$$?; \
	if [ $$status -ne 2 ]; then echo "clock_insertion.tcl gave $$status on a report cut short"; exit 1; fi
	@tclsh scripts/clock_insertion.tcl tests/cases/insertion_gated_late_func_a.rpt \
	  tests/cases/insertion_gated_late_func_b.rpt build/cts/insertion_gated_late.txt > build/cts/insertion_gated_late.log; \
	status=$$?; tail -1 build/cts/insertion_gated_late.log; \
	if [ $$status -ne 1 ]; then echo "clock_insertion.tcl gave $$status on a late gated flop"; exit 1; fi; \
	for limit in "func_a insertion 355.0" "func_a skew" "func_b insertion 353.7" "func_b skew"; do \
	  grep -q "^FAIL.*$$limit" build/cts/insertion_gated_late.log || { \
	    echo "clock_insertion.tcl did not fail the late gated flop on $$limit"; exit 1; }; \
	done
	@tclsh scripts/clock_insertion.tcl tests/cases/insertion_gated_late_func_a.rpt \
	  tests/cases/insertion_gated_missed_func_b.rpt build/cts/insertion_gated_missed.txt \
	  > build/cts/insertion_gated_missed.log 2>&1; status=$$?; cat build/cts/insertion_gated_missed.log; \
	if [ $$status -ne 2 ]; then echo "clock_insertion.tcl gave $$status on a walk that missed a sink"; exit 1; fi; \
	grep -q "found 8 sinks where 9" build/cts/insertion_gated_missed.log || { \
	  echo "clock_insertion.tcl failed on the missed sink for another reason"; exit 1; }
	@echo "clock_insertion.tcl failed on all four bad cases, as it must"

clean-backend:
	rm -rf build/cts build/route build/final build/views build/views_1100
