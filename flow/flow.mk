include tools/pnr.mk

PNR := $(BUILD)/pnr
# release 1.2: the layout in PNR is the released one; release 1.1 (release 1.0's layout rebuilt in BASE and its
# functional ECO in ECO) stays buildable for comparison
BASE := $(BUILD)/base
BASE_SRC := $(BUILD)/base_src
ECO := $(BUILD)/eco
RELEASE_PNR := $(PNR)
PNR_SDC ?= $(SDC_FUNC)
PNR_ENV = TOP=$(TOP) NETLIST=$(BUILD)/synth/$(TOP).v SDC_FILE=$(PNR_SDC) RESULTS_DIR=$(PNR) PLATFORM_DIR=$(PLATFORM_DIR) \
          $(PNR_TOOL_ENV)
# settings of every macro, and a macro's own besides csie's
PNR_COMMON := flow/settings.tcl $(wildcard flow/settings_$(TOP).tcl)

# each stage reads the database of the one before, and runs again when a script or input changes
define pnr-stage
mkdir -p $(PNR)/logs
$(PNR_ENV) $(PNR_RUN) $(1) > $(PNR)/logs/$(2).log 2>&1 || { tail -n 30 $(PNR)/logs/$(2).log; exit 1; }
endef

.PHONY: floorplan place check early-place picture

floorplan: $(PNR)/2_floorplan.odb
place: $(PNR)/3_place.odb $(PNR)/reports/3_place_summary.txt

$(PNR)/floorplan.sha: $(BUILD)/synth/$(TOP).v FORCE
	@scripts/stamp.sh $@ $(BUILD)/synth/$(TOP).v $(PNR_SDC) $(PNR_COMMON) flow/floorplan.tcl flow/scan.tcl \
	    flow/macros.tcl flow/lane_pairs.tcl flow/pdn.tcl flow/pins.tcl -- $(PNR_SETTINGS)

$(PNR)/2_floorplan.odb: $(PNR)/floorplan.sha
	$(call pnr-stage,flow/floorplan.tcl,2_floorplan)

$(PNR)/global.sha: $(PNR)/2_floorplan.odb FORCE
	@scripts/stamp.sh $@ $< $(PNR_COMMON) flow/place_global.tcl flow/scan.tcl flow/clone.tcl flow/spares.tcl -- $(PNR_SETTINGS)

$(PNR)/3_1_global.odb: $(PNR)/global.sha
	$(call pnr-stage,flow/place_global.tcl,3_1_global)

$(PNR)/place.sha: $(PNR)/3_1_global.odb FORCE
	@scripts/stamp.sh $@ $< $(PNR_COMMON) flow/place_detail.tcl -- $(PNR_SETTINGS)

$(PNR)/3_place.odb: $(PNR)/place.sha
	$(call pnr-stage,flow/place_detail.tcl,3_2_place)

$(PNR)/reports/3_place_summary.txt: $(PNR)/3_place.odb flow/report_place.tcl
	$(call pnr-stage,flow/report_place.tcl,3_report)
	cat $@

CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --top $(TOP) --settings flow/settings.tcl \
                  --limits signoff/$(TOP).limits.toml --platform $(PLATFORM_DIR)
CHECK_MUTANTS = die crowd pin orient turn mirror fence keepout layer scan chain fanout

# every mutant of the placed layout must be rejected
check: $(PNR)/3_place.odb
	$(CHECK_FLOORPLAN) --floorplan $(PNR)/2_floorplan.def $(PNR)/3_place.def
	for mutant in $(CHECK_MUTANTS); do \
	    if $(CHECK_FLOORPLAN) --mutate $$mutant $(PNR)/3_place.def > $(PNR)/logs/check_$$mutant.log; then \
	        echo "mutant $$mutant passed the check"; exit 1; \
	    fi; \
	    grep "^mutant\|^FAIL" $(PNR)/logs/check_$$mutant.log; \
	done
	$(PNR_ENV) $(PNR_RUN) flow/clone_selftest.tcl > $(PNR)/logs/clone_selftest.log 2>&1 || \
	    { tail -n 20 $(PNR)/logs/clone_selftest.log; exit 1; }
	grep "^clone selftest" $(PNR)/logs/clone_selftest.log

early-place: $(PNR)/3_place.odb
	signoff run signoff/csie.toml --early $(PNR)/3_place.def --out $(BUILD)/signoff-early-place

picture: $(PNR)/3_place.odb flow/picture.tcl
	DEF_FILE=$(PNR)/3_place.def IMAGE_FILE=$(PNR)/$(TOP)_placed_full.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit flow/picture.tcl > $(PNR)/logs/picture.log 2>&1
	convert $(PNR)/$(TOP)_placed_full.png -strip -resize 900x -colors 64 runs/$(TOP)_placed.png

# stages behind placement, timed at the slow and fast corners with scan_en free
FLOW_SDC := constraints/flow_pnr.sdc
LATE_INPUTS := $(PNR_COMMON) flow/stage_setup.tcl $(FLOW_SDC) $(SDC_FUNC) $(PNR_HOOKS_FILE)

# the wall time of each stage goes to logs/times.txt
define late-stage
mkdir -p $(PNR)/logs
start=$$(date +%s); \
FLOW_SDC=$(FLOW_SDC) $(PNR_ENV) $(PNR_RUN) $(1) > $(PNR)/logs/$(2).log 2>&1 || { tail -n 30 $(PNR)/logs/$(2).log; exit 1; }; \
echo "$(2) $$(( $$(date +%s) - start )) s" >> $(PNR)/logs/times.txt
endef

.PHONY: cts global-route route eco leakage finish gds picture-routed ci-flow signoff

cts: $(PNR)/4_cts.odb
global-route: $(PNR)/5_1_global.odb
route: $(PNR)/5_route.odb
eco: $(PNR)/5_eco.odb
leakage: $(PNR)/5_4_leakage.odb
finish: $(PNR)/final.odb
gds: $(PNR)/final.gds

$(PNR)/cts.sha: $(PNR)/3_place.odb FORCE
	@scripts/stamp.sh $@ $< $(LATE_INPUTS) flow/cts.tcl -- $(PNR_SETTINGS)

$(PNR)/4_cts.odb: $(PNR)/cts.sha
	$(call late-stage,flow/cts.tcl,4_cts)
	cat $(PNR)/reports/4_cts_summary.txt

$(PNR)/global_route.sha: $(PNR)/4_cts.odb FORCE
	@scripts/stamp.sh $@ $< $(LATE_INPUTS) flow/global_route.tcl -- $(PNR_SETTINGS)

$(PNR)/5_1_global.odb: $(PNR)/global_route.sha
	$(call late-stage,flow/global_route.tcl,5_1_global)
	cat $(PNR)/reports/5_1_global_summary.txt

$(PNR)/route.sha: $(PNR)/5_1_global.odb FORCE
	@scripts/stamp.sh $@ $< $(LATE_INPUTS) flow/route.tcl -- $(PNR_SETTINGS)

$(PNR)/5_route.odb: $(PNR)/route.sha
	$(call late-stage,flow/route.tcl,5_2_route)
	cat $(PNR)/reports/5_route_summary.txt

$(PNR)/eco.sha: $(PNR)/5_route.odb FORCE
	@scripts/stamp.sh $@ $< $(LATE_INPUTS) flow/eco.tcl flow/scan.tcl flow/clone.tcl -- $(PNR_SETTINGS)

$(PNR)/5_eco.odb: $(PNR)/eco.sha
	$(call late-stage,flow/eco.tcl,5_3_eco)
	cat $(PNR)/reports/5_eco_summary.txt

# leakage recovery: cells swapped to a higher threshold voltage where setup slack at SS allows, in place
$(PNR)/leakage.sha: $(PNR)/5_eco.odb FORCE
	@scripts/stamp.sh $@ $< $(LATE_INPUTS) flow/recover_leakage.tcl -- $(PNR_SETTINGS)

$(PNR)/5_4_leakage.odb: $(PNR)/leakage.sha
	$(call late-stage,flow/recover_leakage.tcl,5_4_leakage)
	grep -v '^swap ' $(PNR)/reports/5_4_leakage_summary.txt

$(PNR)/finish.sha: $(PNR)/5_4_leakage.odb FORCE
	@scripts/stamp.sh $@ $< $(LATE_INPUTS) flow/finish.tcl -- $(PNR_SETTINGS)

$(PNR)/final.odb: $(PNR)/finish.sha
	$(call late-stage,flow/finish.tcl,6_finish)
	cat $(PNR)/reports/6_final_summary.txt

# layout stream, cells kept as instances; the memories have no layout of their own
PYTHON_EXE ?= python3
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
            $(addprefix $(PLATFORM_DIR)/lef/,fakeregfile_64x64.lef fakeregfile_128x64.lef fakeram_256x128.lef)
GDS_CELLS := $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)

$(PNR)/final.gds: $(PNR)/final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(PNR)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --allow-empty 'fake(ram|regfile)_.*' \
	    --top $(TOP) --out $@ > $(PNR)/logs/6_gds.log 2>&1 || { cat $(PNR)/logs/6_gds.log; exit 1; }
	cat $(PNR)/logs/6_gds.log

picture-routed: $(RELEASE_PNR)/final.odb flow/picture_routed.tcl
	DEF_FILE=$(RELEASE_PNR)/final.def IMAGE_FILE=$(RELEASE_PNR)/$(TOP)_routed_full.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit flow/picture_routed.tcl > $(RELEASE_PNR)/logs/picture_routed.log 2>&1
	convert $(RELEASE_PNR)/$(TOP)_routed_full.png -strip -resize 900x -colors 64 runs/$(TOP)_routed.png

# Release 1.1 is a functional ECO on the routed layout of release 1.0, which is rebuilt from that commit's own
# sources and must equal the layout signed off in run 15 byte for byte
RELEASE_BASE := 401011105ff7a212ac7ad7b2cfb88467f903a080
RELEASE_BASE_DEF_SHA256 := d597998f18d75a9e579109e554b7f3291b321ff695b51510bf532de173c1d6f7

.PHONY: eco-base eco-layout eco-gds

eco-base: $(BASE)/pnr/final.def
eco-layout: $(ECO)/final.odb
eco-gds: $(ECO)/final.gds

$(BASE)/pnr/final.def:
	git cat-file -e $(RELEASE_BASE)^{commit} 2>/dev/null || \
	    { test "$$(git rev-parse --is-shallow-repository)" = true && git fetch -q --unshallow; } || true
	git cat-file -e $(RELEASE_BASE)^{commit} || { echo "commit $(RELEASE_BASE) of release 1.0 is not in this clone"; exit 1; }
	rm -rf $(BASE_SRC) $(BASE)
	mkdir -p $(BASE_SRC)
	git archive $(RELEASE_BASE) | tar -x -C $(BASE_SRC)
	$(MAKE) -C $(BASE_SRC) BUILD=$(abspath $(BASE)) synth
	$(MAKE) -C $(BASE_SRC) BUILD=$(abspath $(BASE)) gds
	echo "$(RELEASE_BASE_DEF_SHA256)  $@" | sha256sum -c - || { echo "the rebuilt layout differs from release 1.0"; exit 1; }

$(ECO)/eco.sha: $(BASE)/pnr/final.def FORCE
	@scripts/stamp.sh $@ $< $(LATE_INPUTS) flow/eco_release.tcl -- $(PNR_SETTINGS)

$(ECO)/final.odb: $(ECO)/eco.sha
	mkdir -p $(ECO)/logs
	ECO_BASE_DB=$(BASE)/pnr/final.odb FLOW_SDC=$(FLOW_SDC) $(PNR_ENV) RESULTS_DIR=$(ECO) $(PNR_RUN) flow/eco_release.tcl \
	    > $(ECO)/logs/eco.log 2>&1 || { tail -n 30 $(ECO)/logs/eco.log; exit 1; }
	cat $(ECO)/reports/eco_summary.txt

$(ECO)/final.gds: $(ECO)/final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(ECO)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --allow-empty 'fake(ram|regfile)_.*' \
	    --top csie --out $@ > $(ECO)/logs/gds.log 2>&1 || { cat $(ECO)/logs/gds.log; exit 1; }
	cat $(ECO)/logs/gds.log

# hand-off views of the layout in PNR, each file named after the macro: LEF, Liberty at SS and FF, netlist, SPEF,
# SDC of each mode, pins and GDS
HANDOFF := $(BUILD)/handoff
HANDOFF_VIEWS := ss ff func shift
.PHONY: handoff

handoff: $(RELEASE_PNR)/final.gds
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF) $(RELEASE_PNR)/logs
	grep -v "^set_driving_cell" $(SDC_FUNC) > $(HANDOFF)/$(TOP)_views.sdc
	for view in $(HANDOFF_VIEWS); do \
	    HANDOFF_VIEW=$$view HANDOFF_DIR=$(HANDOFF) $(PNR_ENV) RESULTS_DIR=$(RELEASE_PNR) $(PNR_RUN) flow/handoff.tcl \
	        > $(RELEASE_PNR)/logs/handoff_$$view.log 2>&1 || { tail -n 30 $(RELEASE_PNR)/logs/handoff_$$view.log; exit 1; }; \
	done
	rm $(HANDOFF)/$(TOP)_views.sdc
	cp $(RELEASE_PNR)/final.gds $(HANDOFF)/$(TOP).gds
	cp $(RELEASE_PNR)/final.spef $(HANDOFF)/$(TOP).spef
	ls -l $(HANDOFF)

# the layout through detailed routing, leakage recovery and the GDS, failing on a router violation, a wiring fault
# or a negative slack that signoff/pending does not list
# csie's rebuilt DEF must equal release 2.1's byte for byte
RELEASE_DEF_SHA256 := 6d474d64ab3c587b3c949dafd74d2b1161dc8ae6cd54e45269ea929feacc56f8

ci-flow:
	$(MAKE) synth
	$(MAKE) gds
	python3 scripts/flow_gate.py $(PNR)/reports/5_eco_summary.txt
	python3 scripts/flow_gate.py $(PNR)/reports/6_final_summary.txt
	for bad in slack wiring no-wiring-count; do \
	    python3 scripts/flow_gate.py --selftest-bad $$bad x > $(PNR)/logs/flow_gate_selftest_$$bad.log; \
	    test $$? -eq 1 || { echo "the flow gate passed a summary with a fault ($$bad)"; exit 1; }; \
	done
	$(if $(filter csie,$(TOP)),echo "$(RELEASE_DEF_SHA256)  $(PNR)/final.def" | sha256sum -c - || \
	    { echo "the rebuilt layout of csie differs from release 2.1"; exit 1; })

# from a clean checkout to the layouts and views of both macros, then sign-off and the project's own checks of
# each, failing if any fails; SIGNOFF_FLAGS=--record renews runs/signoff.csv
# The command's tool slots (-j), one a core, which its checks queue for. At 4 the register comparison's first RTL
# read waited over nine minutes for a slot (run 24). At 8 (run 23) nothing of that check ran for about 50 minutes
# after its first RTL read, in both macros' whole runs, before it fell back to a merged RTL read that failed; alone
# at 8 it passes. Every core of the machine, then, so that the queue drains sooner.
SIGNOFF_JOBS ?= 15
SIGNOFF_FLAGS ?=
# macros with hand-off views, built before their sign-off
MACRO_VIEWS := $(filter csie csie16,$(TOP))

.PHONY: signoff-macro

signoff:
	status=0; \
	$(MAKE) signoff-macro || status=1; \
	$(MAKE) csie16-signoff-macro || status=1; \
	exit $$status

signoff-macro:
	$(MAKE) synth
	$(MAKE) gds
	$(if $(MACRO_VIEWS),$(MAKE) handoff)
	status=0; \
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(TOP) || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status
