FLOW_BUILD ?= build/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
export FLOW_BUILD RTL_FILES

YOSYS ?= yosys
OPENROAD ?= openroad -exit -no_init
B := $(FLOW_BUILD)
TOOLS := $(shell $(YOSYS) -V; openroad -version)

SETTINGS := flow/settings.tcl flow/open.tcl
SDC := $(sort $(wildcard constraints/*.sdc))

.PHONY: synth floorplan pdn place flow report check-floorplan FORCE

synth: $(B)/1_synth.v
floorplan: $(B)/2_1_floorplan.odb
pdn: $(B)/2_2_pdn.odb
place: $(B)/3_place.odb
report: $(B)/reports/summary.txt $(B)/reports/placed.png
flow: place report

# a stage runs again only when the content of its inputs changes, since its key file is rewritten
# only then and dates alone never start it
define key
	@mkdir -p $(@D)/logs $(@D)/reports
	@{ echo '$(TOOLS)'; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run
	$(1) > $(B)/logs/$(2).log 2>&1 || { tail -n 30 $(B)/logs/$(2).log; exit 1; }
endef

$(B)/synth.key: $(RTL_FILES) flow/synth.tcl $(SETTINGS) FORCE
	$(key)
$(B)/1_synth.v: $(B)/synth.key
	$(call run,$(YOSYS) -c flow/synth.tcl,synth)

$(B)/floorplan.key: $(B)/1_synth.v flow/floorplan.tcl $(SETTINGS) FORCE
	$(key)
$(B)/2_1_floorplan.odb: $(B)/floorplan.key
	$(call run,$(OPENROAD) flow/floorplan.tcl,floorplan)

$(B)/pdn.key: $(B)/2_1_floorplan.odb flow/pdn.tcl $(SETTINGS) FORCE
	$(key)
$(B)/2_2_pdn.odb: $(B)/pdn.key
	$(call run,$(OPENROAD) flow/pdn.tcl,pdn)

$(B)/global.key: $(B)/2_2_pdn.odb flow/place.tcl $(SETTINGS) $(SDC) FORCE
	$(key)
$(B)/3_1_global.odb: $(B)/global.key
	$(call run,$(OPENROAD) flow/place.tcl,place)

$(B)/synchronizers.txt: $(B)/1_synth.v ;

$(B)/scan.key: $(B)/3_1_global.odb $(B)/synchronizers.txt flow/scan.tcl $(SETTINGS) FORCE
	$(key)
$(B)/3_2_scan.odb: $(B)/scan.key
	$(call run,$(OPENROAD) flow/scan.tcl,scan)

$(B)/placed.key: $(B)/3_2_scan.odb flow/detail.tcl $(SETTINGS) $(SDC) FORCE
	$(key)
$(B)/3_place.odb: $(B)/placed.key
	$(call run,$(OPENROAD) flow/detail.tcl,detail)

$(B)/report.key: $(B)/3_place.odb flow/report_timing.tcl flow/picture.tcl $(SETTINGS) $(SDC) FORCE
	$(key)
$(B)/reports/summary.txt: $(B)/report.key
	$(call run,$(OPENROAD) flow/report_timing.tcl,report)
$(B)/reports/placed.png: $(B)/report.key
	$(call run,QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl,picture)

check-floorplan: $(B)/3_place.odb
	$(OPENROAD) flow/check_floorplan.tcl
