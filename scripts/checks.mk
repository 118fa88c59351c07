# These checks read what the placement stage wrote last and start no stage, so
# they never rerun a placement that is in use.
CHECKS_DIR = build/checks
CHECK_NETLIST ?= build/place/$(DESIGN).v
CHECK_DEF ?= build/place/$(DESIGN).def
CELL_MODELS ?= $(PLATFORM_DIR)/verilog/stdcell
CHECK_LEFS = $(sort $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef)) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SLVT_LIMIT_PCT = 25

# SIM_CHECK comes from the make include under tools/
check_sim = SIM="$(SIM_CHECK)" CELL_MODELS="$(CELL_MODELS)"

.PHONY: scan-shift scan-shift-bad reset-x reset-x-bad vt-share vt-share-bad checks checks-bad scan-enable \
  spare-check spare-check-bad drc-seeds drc-windows drc-windows-bad power-groups power-groups-bad lef-1v2 lef-2v0 lef-compare lef-compare-bad \
  gate-activity gate-activity-bad rtl-change-proof rtl-change-proof-bad

# scan shift through every chain
scan-shift:
	$(check_sim) sh tests/scan/run.sh $(CHECK_NETLIST) $(CHECKS_DIR)/scan

scan-shift-bad:
	@mkdir -p $(CHECKS_DIR)
	@if $(check_sim) sh tests/scan/run.sh $(CHECK_NETLIST) $(CHECKS_DIR)/scan_bad \
	  tests/cases/scan_cut_link.txt > $(CHECKS_DIR)/scan_bad.log 2>&1; then \
	  cat $(CHECKS_DIR)/scan_bad.log; echo "the scan shift check passed a netlist with a cut chain"; exit 1; \
	fi
	@grep -q "^SCAN SHIFT FAIL" $(CHECKS_DIR)/scan_bad/sim.log || { cat $(CHECKS_DIR)/scan_bad.log; \
	  echo "the scan shift check failed before the simulation had judged the cut chain"; exit 1; }
	@grep -E "^cut|^FAIL|^SCAN SHIFT|ERROR" $(CHECKS_DIR)/scan_bad.log
	@echo "the scan shift check failed on the cut chain, as it must"

# four-state reset, on the RTL and on the placed netlist
# A power-on of 50 ns, the specification's minimum, from an unknown state. Every output must be
# known from the rise of the pins to the end of the run.
reset-x:
	$(check_sim) sh tests/reset_x/run.sh rtl $(CHECKS_DIR)/reset_x_rtl
	$(check_sim) sh tests/reset_x/run.sh netlist $(CHECKS_DIR)/reset_x_netlist $(CHECK_NETLIST)

reset-x-bad:
	@mkdir -p $(CHECKS_DIR)
	@if $(check_sim) sh tests/reset_x/run.sh rtl $(CHECKS_DIR)/reset_x_bad \
	  tests/cases/reset_x_rd_valid.sed > $(CHECKS_DIR)/reset_x_bad.log 2>&1; then \
	  cat $(CHECKS_DIR)/reset_x_bad.log; echo "the reset check passed RTL without the rd_valid reset"; exit 1; \
	fi
	@grep -q "^RESET X FAIL" $(CHECKS_DIR)/reset_x_bad/sim.log || { cat $(CHECKS_DIR)/reset_x_bad.log; \
	  echo "the reset check failed before the simulation had judged the edited RTL"; exit 1; }
	@grep -E "^reset X|^RESET X|ERROR" $(CHECKS_DIR)/reset_x_bad.log
	@echo "the reset check failed on the missing rd_valid reset, as it must"

# SLVT share and utilization
# The DEF is copied first, because the placement stage can rewrite it at any time.
vt-share:
	@mkdir -p $(CHECKS_DIR)/vt_share
	cp $(CHECK_DEF) $(CHECKS_DIR)/vt_share/$(DESIGN).def
	python3 scripts/vt_share.py $(CHECKS_DIR)/vt_share/$(DESIGN).def --lef $(CHECK_LEFS) \
	  --limit $(SLVT_LIMIT_PCT) --floorplan flow/settings/floorplan.tcl

vt-share-bad:
	@mkdir -p $(CHECKS_DIR)
	@if python3 scripts/vt_share.py tests/cases/vt_share_slvt.def --lef $(CHECK_LEFS) \
	  --limit $(SLVT_LIMIT_PCT) --floorplan flow/settings/floorplan.tcl > $(CHECKS_DIR)/vt_share_bad.log 2>&1; then \
	  cat $(CHECKS_DIR)/vt_share_bad.log; echo "vt_share.py passed a DEF with 3 SLVT cells of 8"; exit 1; \
	fi
	@cat $(CHECKS_DIR)/vt_share_bad.log
	@grep -q "^FAIL SLVT share" $(CHECKS_DIR)/vt_share_bad.log || { \
	  echo "vt_share.py failed on the SLVT case for another reason"; exit 1; }
	@echo "vt_share.py failed on the SLVT case, as it must"

checks: scan-shift reset-x vt-share

checks-bad: scan-shift-bad reset-x-bad vt-share-bad

# scan_en tree in shift on the routed, extracted layout: latest arrival and worst slew
# It measures for the run record and judges nothing; it stops when a scan flop's SE pin
# is not on the tree.
build/final/scan_enable.rpt: build/final/$(DESIGN).odb build/final/$(DESIGN).spef scripts/scan_enable.tcl constraints/shift.sdc
	LAYOUT=build/final/$(DESIGN).odb SPEF=build/final/$(DESIGN).spef REPORT=$@.new \
	  taskset -c $(BACKEND_CPUS) $(PNR) -exit scripts/scan_enable.tcl > build/final/scan_enable.log 2>&1 \
	  || { tail -20 build/final/scan_enable.log; rm -f $@.new; exit 1; }
	mv $@.new $@
	head -4 $@

scan-enable: build/final/scan_enable.rpt

# Further DRC draws. The sign-off command checks a fifth of the die's 10 um
# windows, drawn by its seed; each seed here is another draw on the same
# layout, run as a drc-only sign-off run in a folder of its own. drc-windows
# then counts the distinct windows that the whole run and these draws checked
# together, with each draw's markers, and sorts the windows that none checked
# into those wholly over a macro and the rest.
DRC_CONFIG ?= signoff/$(DESIGN).toml
DRC_RUN ?= build/signoff/$(DESIGN)
DRC_DEF ?= build/final/$(DESIGN).def
DRC_SEEDS ?= 2 3 4 5 6 7
DRC_JOBS ?= 8
DRC_SEED_RUNS = $(foreach seed,$(DRC_SEEDS),build/signoff/drc_seed$(seed))

drc-seeds:
	for seed in $(DRC_SEEDS); do \
	  $(SIGNOFF) run $(DRC_CONFIG) --only drc --seed $$seed -j $(DRC_JOBS) --out build/signoff/drc_seed$$seed \
	    > build/signoff/drc_seed$$seed.log 2>&1; \
	  tail -3 build/signoff/drc_seed$$seed.log; \
	  grep -q "^SIGNOFF PARTIAL" build/signoff/drc_seed$$seed.log || exit 1; \
	done
	$(MAKE) drc-windows

drc-windows:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/drc_windows.py --def $(DRC_DEF) $(CHECK_LEFS) $(DRC_RUN) $(DRC_SEED_RUNS) > $(CHECKS_DIR)/drc_windows.txt; \
	  status=$$?; cat $(CHECKS_DIR)/drc_windows.txt; exit $$status

# the same count on a copy of the whole run with one window clip taken out,
# on one with a clip given twice, and the sorting on a layout without macros
drc-windows-bad:
	rm -rf $(CHECKS_DIR)/drc_windows_bad
	mkdir -p $(CHECKS_DIR)/drc_windows_bad/missing/drc $(CHECKS_DIR)/drc_windows_bad/twice/drc
	for case in missing twice; do \
	  cp $(DRC_RUN)/report.json $(CHECKS_DIR)/drc_windows_bad/$$case/; \
	  ln -s $(abspath $(DRC_RUN))/drc/window*.gds $(CHECKS_DIR)/drc_windows_bad/$$case/drc/; \
	done
	rm $(CHECKS_DIR)/drc_windows_bad/missing/drc/window1.gds
	ln -sfn $(abspath $(DRC_RUN))/drc/window0.gds $(CHECKS_DIR)/drc_windows_bad/twice/drc/window1.gds
	@for case in missing twice; do \
	  if python3 scripts/drc_windows.py $(CHECKS_DIR)/drc_windows_bad/$$case > $(CHECKS_DIR)/drc_windows_bad/$$case.log 2>&1; then \
	    cat $(CHECKS_DIR)/drc_windows_bad/$$case.log; echo "drc_windows.py passed the $$case case"; exit 1; \
	  fi; \
	  cat $(CHECKS_DIR)/drc_windows_bad/$$case.log; \
	done
	@grep -q "window clips, the report says" $(CHECKS_DIR)/drc_windows_bad/missing.log || { echo "the missing case failed for another reason"; exit 1; }
	@grep -q "is placed twice" $(CHECKS_DIR)/drc_windows_bad/twice.log || { echo "the twice case failed for another reason"; exit 1; }
	@if python3 scripts/drc_windows.py --def tests/cases/drc_no_macro.def $(CHECK_LEFS) $(DRC_RUN) \
	  > $(CHECKS_DIR)/drc_windows_bad/no_macro.log 2>&1; then \
	  cat $(CHECKS_DIR)/drc_windows_bad/no_macro.log; echo "drc_windows.py sorted windows of a layout without macros"; exit 1; \
	fi
	@grep -q "places no macro" $(CHECKS_DIR)/drc_windows_bad/no_macro.log || { \
	  cat $(CHECKS_DIR)/drc_windows_bad/no_macro.log; echo "the no-macro case failed for another reason"; exit 1; }
	@echo "drc_windows.py failed on a missing and on a doubled window clip, and on a layout without macros, as it must"

# count, mix, ties and open outputs of the spare cells
spare-check: build/final/$(DESIGN).def
	python3 scripts/spare_check.py $< flow/settings/spares.tcl $(CHECK_LEFS)

spare-check-bad: build/final/$(DESIGN).def
	@mkdir -p $(CHECKS_DIR)
	@sed -f tests/cases/spare_output_used.sed $< > $(CHECKS_DIR)/spare_output_used.def
	@if python3 scripts/spare_check.py $(CHECKS_DIR)/spare_output_used.def flow/settings/spares.tcl $(CHECK_LEFS) \
	  > $(CHECKS_DIR)/spare_check_bad.log 2>&1; then \
	  cat $(CHECKS_DIR)/spare_check_bad.log; echo "spare_check.py passed a spare that drives a net"; exit 1; \
	fi
	@grep -q "drives net" $(CHECKS_DIR)/spare_check_bad.log || { cat $(CHECKS_DIR)/spare_check_bad.log; \
	  echo "spare_check.py failed on the driven net for another reason"; exit 1; }
	@grep "drives net\|FAIL" $(CHECKS_DIR)/spare_check_bad.log
	@echo "spare_check.py failed on the spare that drives a net, as it must"

# The block abstract against release 1.2's. That LEF is built from a clean
# checkout of release 1.2's commit, where metal-handoff builds releases 1.0,
# 1.1 and 1.2 in its own build folder (about an hour). A checkout left from an
# earlier run is used again only while it is at that commit and unchanged.
RELEASE_1V2_COMMIT = 92a7382
RELEASE_1V2_DIR = build/release_1v2
LEF_1V2 ?= $(RELEASE_1V2_DIR)/build/metal/views/$(DESIGN).lef

lef-1v2:
	@if [ -e $(RELEASE_1V2_DIR) ]; then \
	  test "$$(git -C $(RELEASE_1V2_DIR) rev-parse HEAD)" = "$$(git rev-parse $(RELEASE_1V2_COMMIT)^{commit})" || { \
	    echo "$(RELEASE_1V2_DIR) is not a checkout of $(RELEASE_1V2_COMMIT); remove it with"; \
	    echo "git worktree remove --force $(RELEASE_1V2_DIR)"; exit 1; }; \
	  test -z "$$(git -C $(RELEASE_1V2_DIR) status --porcelain --untracked-files=no)" || { \
	    echo "$(RELEASE_1V2_DIR) holds changes to release 1.2's files; remove it with"; \
	    echo "git worktree remove --force $(RELEASE_1V2_DIR)"; exit 1; }; \
	else \
	  git worktree add --detach $(RELEASE_1V2_DIR) $(RELEASE_1V2_COMMIT) || exit 1; \
	fi
	$(MAKE) -C $(RELEASE_1V2_DIR) metal-handoff
	@test -s $(RELEASE_1V2_DIR)/build/metal/views/$(DESIGN).lef || { \
	  echo "$(RELEASE_1V2_DIR)/build/metal/views/$(DESIGN).lef was not written"; exit 1; }

# The block abstract against release 2.0's, built from a clean checkout of
# release 2.0's commit in its own build folder, as above. The LEF must be equal
# but for the VDD and VSS shapes on M9, which may change under the bumps and are
# listed apart.
RELEASE_2V0_COMMIT = d290d74
RELEASE_2V0_DIR = build/release_2v0
LEF_2V0 ?= $(RELEASE_2V0_DIR)/build/views/$(DESIGN).lef

lef-2v0:
	@if [ -e $(RELEASE_2V0_DIR) ]; then \
	  test "$$(git -C $(RELEASE_2V0_DIR) rev-parse HEAD)" = "$$(git rev-parse $(RELEASE_2V0_COMMIT)^{commit})" || { \
	    echo "$(RELEASE_2V0_DIR) is not a checkout of $(RELEASE_2V0_COMMIT); remove it with"; \
	    echo "git worktree remove --force $(RELEASE_2V0_DIR)"; exit 1; }; \
	  test -z "$$(git -C $(RELEASE_2V0_DIR) status --porcelain --untracked-files=no)" || { \
	    echo "$(RELEASE_2V0_DIR) holds changes to release 2.0's files; remove it with"; \
	    echo "git worktree remove --force $(RELEASE_2V0_DIR)"; exit 1; }; \
	else \
	  git worktree add --detach $(RELEASE_2V0_DIR) $(RELEASE_2V0_COMMIT) || exit 1; \
	fi
	$(MAKE) -C $(RELEASE_2V0_DIR) build/views/$(DESIGN).lef
	@test -s $(LEF_2V0) || { echo "$(LEF_2V0) was not written"; exit 1; }

# It reads the hand-off's LEF and starts no stage; a missing LEF fails.
# bump footprints, VDD and VSS rows alternating: first centre, pitch in x and y, columns, rows, size (um)
LEF_BUMPS = 20.1 17.55 50 25 5 6 16

lef-compare: lef-2v0
	python3 scripts/lef_compare.py --supply-apart "$(LEF_BUMPS)" build/views/$(DESIGN).lef $(LEF_2V0)

# The check must fail on a signal pin shape moved by one track and on a VSS strap
# widened outside the bump footprints (1), and on a LEF cut short, a LEF with a
# line it can't read and a missing LEF (2).
lef-compare-bad:
	@mkdir -p $(CHECKS_DIR)/lef_compare_bad
	@python3 scripts/lef_compare.py --supply-apart "$(LEF_BUMPS)" tests/cases/lef_compare_base.lef tests/cases/lef_compare_pin_moved.lef \
	  > $(CHECKS_DIR)/lef_compare_bad/moved.log 2>&1; status=$$?; cat $(CHECKS_DIR)/lef_compare_bad/moved.log; \
	if [ $$status -ne 1 ]; then echo "lef_compare.py gave $$status on a moved pin shape, want 1"; exit 1; fi
	@grep -q "PIN wr_data\[1\] shape LAYER M4 RECT 0 40.548 0.084 40.572 only in the second" \
	  $(CHECKS_DIR)/lef_compare_bad/moved.log || { echo "lef_compare.py did not name the moved shape"; exit 1; }
	@sed 's/RECT  230.59 2.151 232.19 157.959 ;/RECT  230.49 2.151 232.29 157.959 ;/' tests/cases/lef_compare_base.lef \
	  > $(CHECKS_DIR)/lef_compare_bad/strap.lef
	@python3 scripts/lef_compare.py --supply-apart "$(LEF_BUMPS)" $(CHECKS_DIR)/lef_compare_bad/strap.lef \
	  tests/cases/lef_compare_base.lef > $(CHECKS_DIR)/lef_compare_bad/strap.log 2>&1; status=$$?; \
	cat $(CHECKS_DIR)/lef_compare_bad/strap.log; \
	if [ $$status -ne 1 ]; then echo "lef_compare.py gave $$status on a VSS strap widened outside the bumps, want 1"; exit 1; fi
	@grep -q "PIN VSS shape LAYER M9 RECT 230.49 2.151 232.29 157.959 only in the first, outside every bump footprint" \
	  $(CHECKS_DIR)/lef_compare_bad/strap.log || { echo "lef_compare.py did not name the widened strap"; exit 1; }
	@head -n 40 tests/cases/lef_compare_base.lef > $(CHECKS_DIR)/lef_compare_bad/cut.lef
	@sed 's/^    USE SIGNAL ;$$/    USE SIGNAL ;\n    USE_NOT_LEF 1 ;/' tests/cases/lef_compare_base.lef \
	  > $(CHECKS_DIR)/lef_compare_bad/unread.lef
	@rm -f $(CHECKS_DIR)/lef_compare_bad/missing.lef
	@for case in cut:"cut short" unread:"unknown statement USE_NOT_LEF" missing:"No such file"; do \
	  name=$${case%%:*}; reason=$${case#*:}; \
	  python3 scripts/lef_compare.py tests/cases/lef_compare_base.lef $(CHECKS_DIR)/lef_compare_bad/$$name.lef \
	    > $(CHECKS_DIR)/lef_compare_bad/$$name.log 2>&1; status=$$?; grep "^FAIL" $(CHECKS_DIR)/lef_compare_bad/$$name.log; \
	  if [ $$status -ne 2 ]; then echo "lef_compare.py gave $$status on the $$name LEF, want 2"; exit 1; fi; \
	  grep -q "$$reason" $(CHECKS_DIR)/lef_compare_bad/$$name.log || { \
	    echo "lef_compare.py failed on the $$name LEF for another reason"; exit 1; }; \
	done
	@echo "lef_compare.py failed on a moved pin shape, a widened strap, and on a cut, an unreadable and a missing LEF, as it must"

# flop, gate and clock-buffer power by group from the whole run's per-instance
# per-group power at each grade, beside another run's table if POWER_REFERENCE names one (NAME=FILE)
POWER_INSTANCES ?= build/signoff/$(DESIGN)/power/instances.tsv
POWER_INSTANCES_1100 ?= build/signoff/$(DESIGN)_1100/power/instances.tsv
POWER_REFERENCE ?=

power-groups:
	python3 scripts/power_groups.py 1.0GHz=$(POWER_INSTANCES) 1.1GHz=$(POWER_INSTANCES_1100) $(POWER_REFERENCE)

# A table with a line cut short, one in which no flop has an alarm bit's name, and the run's
# own table with every second overflow bit renamed must stop the script.
power-groups-bad:
	@if python3 scripts/power_groups.py cut=tests/cases/power_instances_cut.tsv; then \
	  echo "power_groups.py read a table with a line cut short"; exit 1; \
	fi
	@echo "power_groups.py failed on the cut line, as it must"
	@out=$$(python3 scripts/power_groups.py renamed=tests/cases/power_instances_no_alarm.tsv 2>&1); status=$$?; \
	echo "$$out"; \
	if [ $$status -eq 0 ]; then echo "power_groups.py counted a group that matches no flop"; exit 1; fi; \
	echo "$$out" | grep -q "no flop matches the group 'alarm bits'" || { \
	  echo "power_groups.py failed on the renamed alarm bits for another reason"; exit 1; }
	@echo "power_groups.py failed on the group that matches no flop, as it must"
	@test -s $(POWER_INSTANCES) || { echo "no per-instance power table $(POWER_INSTANCES)"; exit 1; }
	@awk 'BEGIN { FS = OFS = "\t" } /^u_alarm\.g_group\[[0-9]+\]\.overflow_bits/ { if (++n % 2 == 0) sub(/overflow_bits/, "overflow_flag") } \
	  { print }' $(POWER_INSTANCES) > $(CHECKS_DIR)/power_instances_half.tsv
	@out=$$(python3 scripts/power_groups.py half=$(CHECKS_DIR)/power_instances_half.tsv 2>&1); status=$$?; \
	echo "$$out" | tail -1; \
	if [ $$status -eq 0 ]; then echo "power_groups.py counted a group that misses half its flops"; exit 1; fi; \
	echo "$$out" | grep -q "the group 'alarm bits' counts 384 flops where the RTL has 512" || { \
	  echo "power_groups.py failed on the half-renamed alarm bits for another reason"; exit 1; }
	@echo "power_groups.py failed on the group that misses half its flops, as it must"

# register clock gates closed while idle and for tributaries without traffic, on the RTL
gate-activity:
	$(check_sim) sh tests/gate_activity/run.sh rtl $(CHECKS_DIR)/gate_activity

# Each case holds one gate open. Its ERROR lines must name that gate and no other.
GATE_ACTIVITY_BAD = $(CHECKS_DIR)/gate_activity_bad

gate-activity-bad:
	@mkdir -p $(GATE_ACTIVITY_BAD)
	@for entry in table_entry:"u_trib.g_entry[200].u_gate" queue_entry:"g_pair[1].u_wq.g_entry[2].u_gate" \
	  bank_data:"u_sched.g_wdata[3].u_gate" alarm_group:"u_alarm.g_group[20].u_gate"; do \
	  name=$${entry%%:*}; gate=$${entry#*:}; work=$(GATE_ACTIVITY_BAD)/$$name; \
	  if $(check_sim) sh tests/gate_activity/run.sh rtl $$work tests/cases/gate_activity_$$name.sed > $$work.log 2>&1; then \
	    cat $$work.log; echo "the gate activity check passed RTL with $$gate held open"; exit 1; \
	  fi; \
	  grep -q "^GATE ACTIVITY FAIL" $$work/sim.log || { cat $$work.log; \
	    echo "the gate activity check failed before the simulation had judged $$gate"; exit 1; }; \
	  grep -qF "ERROR idle after provisioning: $$gate passed" $$work/sim.log || { cat $$work.log; \
	    echo "the gate activity check did not find $$gate open while idle"; exit 1; }; \
	  if [ $$name = table_entry ] || [ $$name = alarm_group ]; then \
	    grep -qF "ERROR selective: $$gate (" $$work/sim.log || { cat $$work.log; \
	      echo "the gate activity check did not find $$gate open in selective traffic"; exit 1; }; \
	  fi; \
	  if grep "ERROR" $$work/sim.log | grep -vqF "$$gate"; then cat $$work.log; \
	    echo "the gate activity check failed on more than $$gate"; exit 1; fi; \
	  grep -E "^gate activity|^GATE ACTIVITY|ERROR" $$work.log; \
	done
	@echo "the gate activity check failed on every gate held open, as it must"

# The page allocator and the egress of release 3.0 against release 2.0's RTL, by proof
RTL_CHANGE_RELEASE = d290d74

rtl-change-proof:
	sh tests/rtl_change/run.sh $(CHECKS_DIR)/rtl_change $(RTL_CHANGE_RELEASE)

# Both units damaged: each proof must fail.
rtl-change-proof-bad:
	@mkdir -p $(CHECKS_DIR)
	@if sh tests/rtl_change/run.sh $(CHECKS_DIR)/rtl_change_bad $(RTL_CHANGE_RELEASE) \
	  tests/cases/rtl_change_select_swapped.sed > $(CHECKS_DIR)/rtl_change_bad.log 2>&1; then \
	  cat $(CHECKS_DIR)/rtl_change_bad.log; echo "the RTL change proof passed damaged units"; exit 1; \
	fi
	@cat $(CHECKS_DIR)/rtl_change_bad.log
	@for unit in page_alloc egress; do grep -q "^es_$$unit: NOT proven equal" $(CHECKS_DIR)/rtl_change_bad.log || { \
	  echo "the RTL change proof did not fail on es_$$unit"; exit 1; }; done
	@echo "the RTL change proof failed on both damaged units, as it must"
