include tools/pnr.mk

PNR := $(BUILD)/pnr
PNR_SDC ?= $(SDC_FUNC)
PNR_ENV = NETLIST=$(BUILD)/synth/csie.v SDC_FILE=$(PNR_SDC) RESULTS_DIR=$(PNR) PLATFORM_DIR=$(PLATFORM_DIR) \
          $(PNR_TOOL_ENV)
PNR_COMMON := flow/settings.tcl

# each stage reads the database of the one before, and runs again when a script or input changes
define pnr-stage
mkdir -p $(PNR)/logs
$(PNR_ENV) $(PNR_RUN) $(1) > $(PNR)/logs/$(2).log 2>&1 || { tail -n 30 $(PNR)/logs/$(2).log; exit 1; }
endef

.PHONY: floorplan place check early-place picture

floorplan: $(PNR)/2_floorplan.odb
place: $(PNR)/3_place.odb $(PNR)/reports/3_place_summary.txt

$(PNR)/floorplan.sha: FORCE
	@scripts/stamp.sh $@ $(BUILD)/synth/csie.v $(PNR_SDC) $(PNR_COMMON) flow/floorplan.tcl flow/scan.tcl \
	    flow/macros.tcl flow/pdn.tcl flow/pins.tcl -- $(PNR_SETTINGS)

$(PNR)/2_floorplan.odb: $(PNR)/floorplan.sha
	$(call pnr-stage,flow/floorplan.tcl,2_floorplan)

$(PNR)/global.sha: $(PNR)/2_floorplan.odb FORCE
	@scripts/stamp.sh $@ $< $(PNR_COMMON) flow/place_global.tcl flow/scan.tcl flow/clone.tcl -- $(PNR_SETTINGS)

$(PNR)/3_1_global.odb: $(PNR)/global.sha
	$(call pnr-stage,flow/place_global.tcl,3_1_global)

$(PNR)/place.sha: $(PNR)/3_1_global.odb FORCE
	@scripts/stamp.sh $@ $< $(PNR_COMMON) flow/place_detail.tcl -- $(PNR_SETTINGS)

$(PNR)/3_place.odb: $(PNR)/place.sha
	$(call pnr-stage,flow/place_detail.tcl,3_2_place)

$(PNR)/reports/3_place_summary.txt: $(PNR)/3_place.odb flow/report_place.tcl
	$(call pnr-stage,flow/report_place.tcl,3_report)
	cat $@

CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --settings flow/settings.tcl --platform $(PLATFORM_DIR)
CHECK_MUTANTS = die crowd pin orient keepout layer scan chain fanout

# every mutant of the placed layout must be rejected
check: $(PNR)/3_place.odb
	$(CHECK_FLOORPLAN) --floorplan $(PNR)/2_floorplan.def $(PNR)/3_place.def
	for mutant in $(CHECK_MUTANTS); do \
	    if $(CHECK_FLOORPLAN) --mutate $$mutant $(PNR)/3_place.def > $(PNR)/logs/check_$$mutant.log; then \
	        echo "mutant $$mutant passed the check"; exit 1; \
	    fi; \
	    grep "^mutant\|^FAIL" $(PNR)/logs/check_$$mutant.log; \
	done

early-place: $(PNR)/3_place.odb
	signoff run signoff/csie.toml --early $(PNR)/3_place.def --out $(BUILD)/signoff-early-place

picture: $(PNR)/3_place.odb flow/picture.tcl
	DEF_FILE=$(PNR)/3_place.def IMAGE_FILE=$(PNR)/csie_placed_full.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit flow/picture.tcl > $(PNR)/logs/picture.log 2>&1
	convert $(PNR)/csie_placed_full.png -resize 900x -colors 64 runs/csie_placed.png
