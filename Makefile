FLOW_BUILD ?= build/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
export FLOW_BUILD RTL_FILES

YOSYS ?= yosys
OPENROAD ?= stdbuf -oL openroad -exit -no_init
B := $(FLOW_BUILD)
TOOLS := $(shell $(YOSYS) -V; openroad -version)

SETTINGS := flow/settings.tcl flow/open.tcl
SDC := $(sort $(wildcard constraints/*.sdc))

.PHONY: synth floorplan pdn place cts route eco gates tidy flow report check-floorplan FORCE

synth: $(B)/1_synth.v
floorplan: $(B)/2_1_floorplan.odb
pdn: $(B)/2_2_pdn.odb
place: $(B)/3_place.odb
cts: $(B)/4_cts.odb
route: $(B)/5_route.odb
eco: $(B)/5_3_eco.odb
report: $(B)/reports/summary.txt $(B)/reports/3_place.png
flow: place report

# a stage runs again only when the content of its inputs changes, since its key file is rewritten
# only then and dates alone never start it
define key
	@mkdir -p $(@D)/logs $(@D)/reports
	@{ echo '$(TOOLS)'; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# each step's wall time goes to logs/times.txt, for planning the long runs
define timed
start=$$(date +%s); echo "$(1) > $(B)/logs/$(2).log"; \
	$(1) > $(B)/logs/$(2).log 2>&1 || { tail -n 30 $(B)/logs/$(2).log; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" >> $(B)/logs/times.txt
endef
run = @$(call timed,$(1),$(2))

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

$(B)/cts.key: $(B)/3_place.odb flow/cts.tcl flow/clock_balance.tcl $(SETTINGS) $(SDC) FORCE
	$(key)
$(B)/4_1_cts.odb: $(B)/cts.key
	$(call run,$(OPENROAD) flow/cts.tcl,cts)

$(B)/repair.key: $(B)/4_1_cts.odb flow/repair.tcl flow/repair_shift.tcl flow/repair_bist.tcl flow/buffer_chains.tcl $(SETTINGS) $(SDC) FORCE
	$(key)
$(B)/4_cts.odb: $(B)/repair.key
	$(call run,$(OPENROAD) flow/repair.tcl,repair)
	$(call run,$(OPENROAD) flow/repair_shift.tcl,repair_shift)
	$(call run,$(OPENROAD) flow/repair_bist.tcl,repair_bist)

$(B)/grt.key: $(B)/4_cts.odb flow/route.tcl flow/route_shift.tcl flow/global_route.tcl flow/buffer_chains.tcl \
  flow/macro_diodes.tcl $(SETTINGS) $(SDC) FORCE
	$(key)
$(B)/5_1_grt.odb: $(B)/grt.key
	$(call run,$(OPENROAD) flow/route.tcl,route)
	$(call run,$(OPENROAD) flow/route_shift.tcl,route_shift)

$(B)/drt.key: $(B)/5_1_grt.odb flow/detail_route.tcl $(SETTINGS) FORCE
	$(key)
$(B)/5_route.odb: $(B)/drt.key
	$(call run,$(OPENROAD) flow/detail_route.tcl,detail_route)

# repair on the extracted detailed routes, then routing of the changed nets, in three rounds, each
# on the extracted routes of the one before, since the nets that a round routes again are only
# estimated there, and two hold passes, on the extracted routes of the third round and of the first
# pass; the gate stage below and then the final stage take the last (FINAL_FROM=5_route takes the
# antenna-repaired routes without any)
# The third round is there because the second's clock edits, timed on estimates, came out slower
# once extracted (run L: 181 ps of clock slew on eight register clock pins, setup -0.10 ns). The
# second hold pass is there because the first met setup on estimates of the nets that it routed
# again, and one endpoint came out 0.75 ps short once extracted (run V).
FINAL_FROM ?= 5_5_tidy
export FINAL_FROM
$(B)/eco.key: $(B)/5_route.odb flow/extract.tcl flow/eco.tcl flow/eco_antenna.tcl flow/clock_balance.tcl \
  flow/macro_diodes.tcl flow/eco_diodes.tcl $(SETTINGS) $(SDC) FORCE
	$(key)
$(B)/5_3_eco.odb: $(B)/eco.key
	$(call run,EXTRACT_IN=5_route $(OPENROAD) flow/extract.tcl,extract_route)
	$(call run,ECO_OUT=5_3_eco_first $(OPENROAD) flow/eco.tcl,eco)
	$(call run,ECO_OUT=5_3_eco_first $(OPENROAD) flow/eco_antenna.tcl,eco_antenna)
	$(call run,EXTRACT_IN=5_3_eco_first $(OPENROAD) flow/extract.tcl,extract_eco)
	$(call run,ECO_IN=5_3_eco_first ECO_OUT=5_3_eco_second $(OPENROAD) flow/eco.tcl,eco_second)
	$(call run,ECO_OUT=5_3_eco_second $(OPENROAD) flow/eco_antenna.tcl,eco_antenna_second)
	$(call run,EXTRACT_IN=5_3_eco_second $(OPENROAD) flow/extract.tcl,extract_second)
	$(call run,ECO_IN=5_3_eco_second ECO_OUT=5_3_eco_third $(OPENROAD) flow/eco.tcl,eco_third)
	$(call run,ECO_OUT=5_3_eco_third $(OPENROAD) flow/eco_antenna.tcl,eco_antenna_third)
	$(call run,EXTRACT_IN=5_3_eco_third $(OPENROAD) flow/extract.tcl,extract_third)
	$(call run,ECO_IN=5_3_eco_third ECO_OUT=5_3_eco_hold ECO_PASS=hold $(OPENROAD) flow/eco.tcl,eco_hold)
	$(call run,ECO_OUT=5_3_eco_hold $(OPENROAD) flow/eco_antenna.tcl,eco_antenna_hold)
	$(call run,EXTRACT_IN=5_3_eco_hold $(OPENROAD) flow/extract.tcl,extract_hold)
	$(call run,ECO_IN=5_3_eco_hold ECO_PASS=last $(OPENROAD) flow/eco.tcl,eco_last)
	$(call run,$(OPENROAD) flow/eco_antenna.tcl,eco_antenna_last)

# The gates of pk and dump_fk move to the tree nets that bring their registers to the time of the
# lane gate's, on the extracted routes of the repaired database, in two rounds, and a third round
# repairs setup and hold on the extracted routes of the second.
gates: $(B)/5_4_gates.odb
$(B)/gates.key: $(B)/5_3_eco.odb flow/extract.tcl flow/eco_gates.tcl flow/eco_antenna.tcl flow/clock_balance.tcl \
  flow/global_route.tcl flow/macro_diodes.tcl flow/eco_diodes.tcl $(SETTINGS) $(SDC) FORCE
	$(key)
$(B)/5_4_gates.odb: $(B)/gates.key
	$(call run,EXTRACT_IN=5_3_eco $(OPENROAD) flow/extract.tcl,extract_gates)
	$(call run,ECO_OUT=5_4_gates_first $(OPENROAD) flow/eco_gates.tcl,eco_gates)
	$(call run,ECO_OUT=5_4_gates_first $(OPENROAD) flow/eco_antenna.tcl,eco_antenna_gates)
	$(call run,EXTRACT_IN=5_4_gates_first $(OPENROAD) flow/extract.tcl,extract_gates_first)
	$(call run,ECO_IN=5_4_gates_first ECO_OUT=5_4_gates_second $(OPENROAD) flow/eco_gates.tcl,eco_gates_second)
	$(call run,ECO_OUT=5_4_gates_second $(OPENROAD) flow/eco_antenna.tcl,eco_antenna_gates_second)
	$(call run,EXTRACT_IN=5_4_gates_second $(OPENROAD) flow/extract.tcl,extract_gates_second)
	$(call run,ECO_IN=5_4_gates_second GATE_PASS=timing $(OPENROAD) flow/eco_gates.tcl,eco_gates_timing)
	$(call run,ECO_OUT=5_4_gates $(OPENROAD) flow/eco_antenna.tcl,eco_antenna_gates_timing)

# Buffers that the diode moves leave without a load go, and the nets that fed them are routed again.
tidy: $(B)/5_5_tidy.odb
$(B)/tidy.key: $(B)/5_4_gates.odb flow/eco_tidy.tcl flow/eco_antenna.tcl flow/global_route.tcl $(SETTINGS) FORCE
	$(key)
$(B)/5_5_tidy.odb: $(B)/tidy.key
	$(call run,$(OPENROAD) flow/eco_tidy.tcl,eco_tidy)
	$(call run,ECO_OUT=5_5_tidy $(OPENROAD) flow/eco_antenna.tcl,eco_antenna_tidy)

$(B)/report.key: $(B)/3_place.odb flow/report_timing.tcl flow/picture.tcl $(SETTINGS) $(SDC) FORCE
	$(key)
$(B)/reports/summary.txt: $(B)/report.key
	$(call run,$(OPENROAD) flow/report_timing.tcl,report)
$(B)/reports/3_place.png: $(B)/report.key
	$(call run,QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl,picture)

check-floorplan: $(B)/3_place.odb
	$(OPENROAD) flow/check_floorplan.tcl

# The test gives the check a pending list whose utilization row holds a figure that no layout gives,
# so that line must fail whether the utilization is met or not.
.PHONY: check-floorplan-test
check-floorplan-test: $(B)/3_place.odb
	@mkdir -p $(B)/logs
	! CHECK_PENDING=tests/cases/floorplan/pending $(OPENROAD) flow/check_floorplan.tcl > $(B)/logs/check_floorplan_test.log 2>&1
	grep '^FAIL  utilization of the synthesized cells .* synthesized_utilization' $(B)/logs/check_floorplan_test.log

# Clock insertion delay by branch, the clock cells of the tree, the enable slack of the clock gates
# and the arrival differences of registers in the lanes, one corner a session: slow, then fast.
# Placement parasitics serve the tree stage, and the final layout takes its extracted routes
# (CLOCK_SPEF).
CLOCK_ODB ?= $(B)/4_cts.odb
CLOCK_SPEF ?=
export CLOCK_SPEF
CLOCK_REPORT ?= $(B)/reports/clock_report.txt
.PHONY: clock-report
clock-report: $(CLOCK_ODB) $(CLOCK_SPEF) flow/clock_report.tcl $(SETTINGS) $(SDC)
	@mkdir -p $(B)/logs $(dir $(CLOCK_REPORT))
	$(call run,CLOCK_ODB=$(CLOCK_ODB) CLOCK_CORNER=slow CLOCK_OUT=$(CLOCK_REPORT).slow $(OPENROAD) \
	  flow/clock_report.tcl,clock_report_slow)
	$(call run,CLOCK_ODB=$(CLOCK_ODB) CLOCK_CORNER=fast CLOCK_OUT=$(CLOCK_REPORT).fast $(OPENROAD) \
	  flow/clock_report.tcl,clock_report_fast)
	cat $(CLOCK_REPORT).slow $(CLOCK_REPORT).fast > $(CLOCK_REPORT)
	rm $(CLOCK_REPORT).slow $(CLOCK_REPORT).fast

# power of the bench workloads and static IR drop
# Activity of every pin comes from a simulation of the netlist of POWER_ODB over the window that each
# workload marks, with the SRAM models of tb/sram and cell models made from the kit's typical
# Liberty. Parasitics are extracted from POWER_ODB, which must be a routed database in $(B).
POWER_ODB ?= $(B)/6_final.odb
POWER_STAGE := $(basename $(notdir $(POWER_ODB)))
P := $(B)/power
STDCELL_TYP := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_BENCH := tb/power/power_top.sv tb/ibague_corr_tb.sv $(wildcard tb/*.svh) $(sort $(wildcard tb/sram/*.v)) \
  tb/power/pad_cells.v

.PHONY: power ir power-test

power: $(P)/summary.txt
ir: $(P)/ir_summary.txt

$(P)/netlist.key: $(POWER_ODB) flow/power_netlist.tcl FORCE
	$(key)
$(P)/netlist.v: $(P)/netlist.key
	$(call run,POWER_ODB=$(POWER_ODB) POWER_NETLIST=$@ $(OPENROAD) flow/power_netlist.tcl,power_netlist)

$(P)/cells.v: $(P)/netlist.v flow/cell_models.py tb/power/pad_cells.v $(STDCELL_TYP)
	python3 flow/cell_models.py --liberty $(STDCELL_TYP) --netlist $< --given tb/power/pad_cells.v --out $@

$(P)/extract.key: $(POWER_ODB) flow/extract.tcl flow/settings.tcl FORCE
	$(key)
$(B)/$(POWER_STAGE).spef: $(P)/extract.key
	$(if $(filter $(B)/%.odb,$(POWER_ODB)),,$(error POWER_ODB must be a database in $(B)))
	$(call run,EXTRACT_IN=$(POWER_STAGE) $(OPENROAD) flow/extract.tcl,power_extract)

$(P)/sim.key: $(P)/netlist.v $(P)/cells.v $(POWER_BENCH) FORCE
	$(key)
$(P)/obj/power_top: $(P)/sim.key
	$(call run,verilator --binary --timing --trace-saif --trace-underscore -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module power_top -Itb --Mdir $(P)/obj -o power_top \
	  $(filter-out %.svh,$(POWER_BENCH)) $(P)/netlist.v $(P)/cells.v,power_sim)

$(P)/activity.key: $(P)/obj/power_top flow/power_ir.py $(wildcard tests/cases/virus/* tests/cases/tracking/*) FORCE
	$(key)
$(P)/%.saif: $(P)/activity.key
	$(P)/obj/power_top +test=$* +period_ns=7.518 +activity=$(P)/$*.sim.saif \
	  > $(P)/$*.sim.log 2>&1 || { tail -n 30 $(P)/$*.sim.log; exit 1; }
	python3 flow/power_ir.py window --saif $(P)/$*.sim.saif --log $(P)/$*.sim.log --out $@
	rm $(P)/$*.sim.saif

$(P)/power.key: $(POWER_ODB) $(B)/$(POWER_STAGE).spef $(P)/virus.saif $(P)/tracking.saif flow/power.tcl \
  $(SETTINGS) constraints/func.sdc FORCE
	$(key)
$(P)/summary.txt: $(P)/power.key
	$(call run,POWER_ODB=$(POWER_ODB) POWER_SPEF=$(B)/$(POWER_STAGE).spef POWER_RUN=virus \
	  $(OPENROAD) flow/power.tcl,power_virus)
	$(call run,POWER_ODB=$(POWER_ODB) POWER_SPEF=$(B)/$(POWER_STAGE).spef POWER_RUN=tracking \
	  $(OPENROAD) flow/power.tcl,power_tracking)
	python3 flow/power_ir.py summary --folder $(P) --out $@

$(P)/ir.key: $(POWER_ODB) $(P)/summary.txt flow/ir.tcl flow/settings.tcl flow/power_ir.py FORCE
	$(key)
# the third run is an estimate at 1.25 times the virus power that the specification assumes, 1.3
# times the tracking run, beside the measured virus
$(P)/ir_summary.txt: $(P)/ir.key
	$(call run,POWER_ODB=$(POWER_ODB) IR_RUN=virus IR_SCALE=1.25 $(OPENROAD) flow/ir.tcl,ir_virus)
	$(call run,POWER_ODB=$(POWER_ODB) IR_RUN=tracking IR_SCALE=1.0 $(OPENROAD) flow/ir.tcl,ir_tracking)
	$(call run,POWER_ODB=$(POWER_ODB) IR_RUN=tracking IR_SCALE=1.625 $(OPENROAD) flow/ir.tcl,ir_assumed)
	python3 flow/power_ir.py ir --results $(P)/virus_x1.25.ir.txt $(P)/tracking.ir.txt $(P)/tracking_x1.625.ir.txt \
	  --maps $(P) --out $@

# the specification's ratio of the workloads' standard-cell power, at least 1.3
.PHONY: check-power-ratio
ratio_met = { grep '^ratio' $(1) && grep -q '^ratio .* met$$' $(1); }
check-power-ratio: $(P)/summary.txt
	@$(call ratio_met,$<)

# the ratio that clock gating could reach at best, from the same activity and instance powers
.PHONY: power-gating
power-gating: $(P)/gating.txt
$(P)/gating.txt: $(P)/summary.txt flow/power_gating.py
	python3 flow/power_gating.py --folder $(P) --out $@

# standard-cell power by class of cell, the clock cells told apart by the names that the flow gives
# them
.PHONY: power-classes
power-classes: $(P)/classes.txt
$(P)/classes.txt: $(P)/summary.txt $(P)/netlist.v flow/power_classes.py flow/cell_models.py constraints/func.sdc
	python3 flow/power_classes.py --folder $(P) --netlist $(P)/netlist.v --liberty $(STDCELL_TYP) \
	  --sdc constraints/func.sdc --out $@

# the models and the window must refuse a clock gate they do not know and a SAIF cut short, the
# gating estimate a flip-flop without power, and the classes a cell on a clock net that no rule names
# and a report line that they cannot read
CLASS_CASE := tests/cases/power/classes
power-test:
	! python3 flow/cell_models.py --liberty tests/cases/power/cells.lib --netlist tests/cases/power/netlist.v --prefix gate_ \
	  --out /tmp/power-test-cells.v
	! python3 flow/power_ir.py window --saif tests/cases/power/short.saif --log tests/cases/power/sim.log \
	  --out /tmp/power-test.saif
	! $(call ratio_met,tests/cases/power/ratio_not_met.txt)
	! python3 flow/power_gating.py --folder tests/cases/power/gating --out /tmp/power-test-gating.txt \
	  2> /tmp/power-test-gating.log
	grep '^FAIL virus: flip-flop count\[1\]' /tmp/power-test-gating.log
	! python3 flow/power_classes.py --folder $(CLASS_CASE) --netlist $(CLASS_CASE)/unclassified.v --liberty $(STDCELL_TYP) \
	  --sdc $(CLASS_CASE)/clocks.sdc --out /tmp/power-test-classes.txt 2> /tmp/power-test-classes.log
	grep '^FAIL u_sample: sg13g2_and2_1 drives a clock net and no rule classifies it' /tmp/power-test-classes.log
	! python3 flow/power_classes.py --folder $(CLASS_CASE) --netlist $(CLASS_CASE)/netlist.v --liberty $(STDCELL_TYP) \
	  --sdc $(CLASS_CASE)/clocks.sdc --out /tmp/power-test-classes.txt 2> /tmp/power-test-classes.log
	grep '^FAIL $(CLASS_CASE)/tracking.instances.rpt:8: line not understood' /tmp/power-test-classes.log

# netlist simulations in Icarus: a shift through every scan chain, and the outputs after reset
SIM_DB ?= $(B)/3_place.odb
S := $(B)/sim
NETLIST_SIM := flow/netlist_sim.py $(sort $(wildcard tb/sram/*.v)) \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

.PHONY: scan-sim x-sim

scan-sim: $(S)/scan_sim.txt
	@cat $<
x-sim: $(S)/x_sim.txt
	@cat $<

$(B)/reports/scan_chains.txt: $(B)/3_2_scan.odb ;

$(S)/netlist.key: $(SIM_DB) flow/write_netlist.tcl FORCE
	$(key)
$(S)/netlist.v: $(S)/netlist.key
	$(call run,NETLIST_DB=$(SIM_DB) NETLIST_OUT=$@ $(OPENROAD) flow/write_netlist.tcl,netlist)

$(S)/scan_sim.key: $(S)/netlist.v $(B)/reports/scan_chains.txt tb/netlist/scan_shift_tb.sv $(NETLIST_SIM) FORCE
	$(key)
$(S)/scan_sim.txt: $(S)/scan_sim.key
	$(call run,python3 flow/netlist_sim.py scan --netlist $(S)/netlist.v --chains $(B)/reports/scan_chains.txt \
	  --out $(S)/scan --result $@,scan_sim)

$(S)/x_sim.key: $(S)/netlist.v tb/netlist/reset_x_tb.sv $(NETLIST_SIM) FORCE
	$(key)
$(S)/x_sim.txt: $(S)/x_sim.key
	$(call run,python3 flow/netlist_sim.py reset --netlist $(S)/netlist.v --out $(S)/x --result $@,x_sim)

# final views, then the GDS with the seal ring and fill
KLAYOUT_KIT := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz

.PHONY: final gds picture

final: $(B)/6_final.odb
gds: $(B)/6_final.gds

$(B)/final.key: $(B)/$(FINAL_FROM).odb flow/final.tcl flow/settings.tcl FORCE
	$(key)
$(B)/6_final.odb: $(B)/final.key
	$(call run,$(OPENROAD) flow/final.tcl,final)

$(B)/6_final.def $(B)/6_final.v $(B)/6_final_pg.v: $(B)/6_final.odb ;

$(B)/gds.key: $(B)/6_final.def flow/gds.py FORCE
	$(key)
$(B)/6_final.gds: $(B)/gds.key
	$(call run,$(KLAYOUT_KIT) -r flow/gds.py -rd build=$(B),gds)

picture: $(B)/reports/6_final.png

$(B)/picture.key: $(B)/6_final.odb flow/picture.tcl flow/settings.tcl FORCE
	$(key)
$(B)/reports/6_final.png: $(B)/picture.key
	$(call run,PICTURE_STAGE=6_final QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl,picture_final)

# Signal and clock wiring on Metal1 to Metal5. The ports' terminals lie on the bond pads' TopMetal2
# and are not wiring. The test target runs the check on a DEF with a clock net on TopMetal1, which
# it must fail.
.PHONY: check-routing-layers check-routing-layers-test
check-routing-layers: $(B)/6_final.def
	python3 flow/check_routing_layers.py --def $(B)/6_final.def --top-layer Metal5
check-routing-layers-test:
	! python3 flow/check_routing_layers.py --def tests/cases/routing_layers/above_top.def --top-layer Metal5

# The bench's register timing check on a copy of the RTL whose global settings gate runs on the
# falling edge of core_clk. The crossings run must fail there, and on a PPS write.
BAD_RTL := build/bench_registers
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BENCH_SIM := tb/ibague_corr_tb.sv $(sort $(wildcard tb/sram/*.v)) tb/power/pad_cells.v \
  $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v

.PHONY: bench-registers-test
bench-registers-test:
	rm -rf $(BAD_RTL) && mkdir -p $(BAD_RTL)/rtl && cp $(RTL_FILES) $(BAD_RTL)/rtl/
	patch -s -p1 -d $(BAD_RTL)/rtl < tests/cases/registers/global_falling_edge.patch
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  -Wno-SPECIFYIGN --top-module ibague_corr_tb -Itb --Mdir $(BAD_RTL)/obj -o bench \
	  $(BAD_RTL)/rtl/*.sv $(BENCH_SIM) > $(BAD_RTL)/build.log 2>&1 \
	  || { tail -n 30 $(BAD_RTL)/build.log; exit 1; }
	$(BAD_RTL)/obj/bench +test=crossings +period_ns=7.518 > $(BAD_RTL)/crossings.log 2>&1; \
	  grep 'PPS write' $(BAD_RTL)/crossings.log && grep -q '^BENCH FAIL [0-9]' $(BAD_RTL)/crossings.log
# hand-off views of the final chip, each read back once by the tool that takes it
DESIGN := ibague_corr
V := $(B)/views
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES := func shift bist
VIEW_FILES := $(DESIGN).lef $(DESIGN).v $(DESIGN)_pg.v \
  $(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).lib $(DESIGN)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(DESIGN)_$(mode).sdc)
SUPPLIES := VDD VSS IOVDD IOVSS
STA ?= stdbuf -oL sta -no_init -exit

.PHONY: views check-views-test

views: $(V)/check.txt
	@cat $<

$(B)/views.key: $(B)/6_final.odb $(B)/6_final.v $(B)/6_final_pg.v flow/views.tcl flow/view_sdc.tcl \
  flow/view_model.tcl $(SETTINGS) $(SDC) FORCE
	$(key)
$(V)/manifest.txt: $(B)/views.key
	@mkdir -p $(V)
	$(call run,$(OPENROAD) flow/views.tcl,views)
	for mode in $(VIEW_MODES); do $(call timed,VIEW_MODE=$$mode $(OPENROAD) flow/view_sdc.tcl,view_sdc_$$mode); done
	for corner in $(VIEW_CORNERS); do \
	  $(call timed,VIEW_CORNER=$$corner $(OPENROAD) flow/view_model.tcl,view_model_$$corner); done
	cp $(B)/6_final.v $(V)/$(DESIGN).v
	cp $(B)/6_final_pg.v $(V)/$(DESIGN)_pg.v
	cd $(V) && sha256sum $(VIEW_FILES) > manifest.txt.new && mv manifest.txt.new manifest.txt

$(addprefix $(V)/,$(VIEW_FILES)): $(V)/manifest.txt ;

$(B)/views_check.key: $(addprefix $(V)/,$(VIEW_FILES)) flow/check_views.tcl flow/check_views_sta.tcl flow/settings.tcl FORCE
	$(key)
# the constraints of every mode are read with the first corner
$(V)/check.txt: $(B)/views_check.key
	$(call run,CHECK_TOP=$(DESIGN) CHECK_LEF=$(V)/$(DESIGN).lef CHECK_NETLIST=$(V)/$(DESIGN).v CHECK_SUPPLY_PORTS=0 \
	  $(OPENROAD) flow/check_views.tcl,check_views)
	$(call run,CHECK_TOP=$(DESIGN) CHECK_LEF=$(V)/$(DESIGN).lef CHECK_NETLIST=$(V)/$(DESIGN)_pg.v CHECK_SUPPLY_PORTS=1 \
	  $(OPENROAD) flow/check_views.tcl,check_views_pg)
	sdc="$(foreach mode,$(VIEW_MODES),$(V)/$(DESIGN)_$(mode).sdc)"; for corner in $(VIEW_CORNERS); do \
	  $(call timed,VIEW_CORNER=$$corner CHECK_TOP=$(DESIGN) CHECK_NETLIST=$(V)/$(DESIGN).v \
	    CHECK_LIBERTY=$(V)/$(DESIGN)_$$corner.lib CHECK_SPEF=$(V)/$(DESIGN)_$$corner.spef CHECK_SUPPLIES="$(SUPPLIES)" \
	    CHECK_SDC="$$sdc" $(STA) flow/check_views_sta.tcl,check_views_$$corner); sdc=""; done
	grep -e '^abstract:' -e '^timing model:' -e '^parasitics:' -e '^constraints' \
	  $(foreach log,check_views check_views_pg $(addprefix check_views_,$(VIEW_CORNERS)),$(B)/logs/$(log).log) > $@.new
	mv $@.new $@

# The test target runs the checks on a small design whose abstract lacks a port, whose timing model
# lacks a pin, whose parasitics lack a net and name one that the netlist does not have, and whose
# constraints name a port that it does not have. Each check must fail, and for that reason.
VIEW_CASE := tests/cases/views
check-views-test:
	@mkdir -p $(B)/logs
	! CHECK_TOP=views_case CHECK_LEF=$(VIEW_CASE)/missing_port.lef CHECK_NETLIST=$(VIEW_CASE)/views_case.v \
	  CHECK_SUPPLY_PORTS=0 $(OPENROAD) flow/check_views.tcl > $(B)/logs/check_views_test.log 2>&1
	grep '^FAIL port b has no pin in the abstract' $(B)/logs/check_views_test.log
	! VIEW_CORNER=typ_1p20V_25C CHECK_TOP=views_case CHECK_NETLIST=$(VIEW_CASE)/views_case.v \
	  CHECK_LIBERTY=$(VIEW_CASE)/missing_pin.lib CHECK_SPEF=$(VIEW_CASE)/missing_net.spef CHECK_SUPPLIES= \
	  CHECK_SDC=$(VIEW_CASE)/missing_port.sdc $(STA) flow/check_views_sta.tcl > $(B)/logs/check_views_sta_test.log 2>&1
	grep '^FAIL port b has no pin in the timing model' $(B)/logs/check_views_sta_test.log
	grep '^FAIL read_spef: .* net c not found' $(B)/logs/check_views_sta_test.log
	grep '^FAIL net of u_and/X has no parasitics' $(B)/logs/check_views_sta_test.log
	grep "^FAIL read_sdc .* port 'c' not found" $(B)/logs/check_views_sta_test.log

# Antenna ratios and the TopMetal2 space beside wide lines, on the GDS with the macros' own wiring.
# check_antennas sees only the abstracts of the macros, the kit's antenna deck counts a diode or a
# driver that only a higher metal joins to the gate, and its TM2.bR rule skips gaps inside one
# merged shape. The antenna deck is the kit's with that one change, made here at run time, and a
# ratio up to 1.1 times the limit stands.
KIT_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
G := $(B)/gds_checks

.PHONY: check-antennas-gds check-wide-space check-gds-test

check-antennas-gds: $(G)/antennas.txt
	@cat $<

$(G)/strict_antenna.drc: $(KIT_DECKS)/antenna.drc
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(KIT_DECKS)'|" $< > $@.new
	grep -q "put('has_diode', 0)" $@.new && grep -q '{ "d" => diode, var =>' $@.new \
	  && grep -q 'area(d) > 0.16 ? 0 : area(#{var})' $@.new \
	  || { echo "FAIL the kit's antenna deck no longer takes the change"; exit 1; }
	mv $@.new $@

$(B)/antennas_gds.key: $(B)/6_final.gds $(G)/strict_antenna.drc FORCE
	$(key)
$(G)/antennas.lyrdb: $(B)/antennas_gds.key
	$(call run,klayout -b -r $(abspath $(G)/strict_antenna.drc) -rd input=$(abspath $(B)/6_final.gds) \
	  -rd topcell=$(DESIGN) -rd report=$(abspath $@),antennas_gds)
$(G)/antennas.txt: $(G)/antennas.lyrdb flow/check_antennas_gds.py
	python3 flow/check_antennas_gds.py --report $< > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

check-wide-space: $(B)/6_final.gds flow/check_wide_space.py
	python3 flow/check_wide_space.py --gds $(B)/6_final.gds --top $(DESIGN) --rules $(KIT_DECKS)/sg13g2_tech_default.json

# Both checks must fail on the small layouts of tests/cases/gds, written here: a gate on a long
# Metal1 wire without a diode, and two wide TopMetal2 lines 3.76 um apart.
check-gds-test: $(G)/strict_antenna.drc
	@mkdir -p $(G)/cases
	python3 tests/cases/gds/make_cases.py $(abspath $(G)/cases)
	! python3 flow/check_wide_space.py --gds $(G)/cases/wide_space.gds --top gds_case \
	  --rules $(KIT_DECKS)/sg13g2_tech_default.json > $(G)/cases/wide_space.log
	grep '^FAIL TM2.bR: 3.76 um' $(G)/cases/wide_space.log
	klayout -b -r $(abspath $<) -rd input=$(abspath $(G)/cases/antenna.gds) -rd topcell=gds_case \
	  -rd report=$(abspath $(G)/cases/antenna.lyrdb) > $(G)/cases/antenna_deck.log 2>&1
	! python3 flow/check_antennas_gds.py --report $(G)/cases/antenna.lyrdb > $(G)/cases/antenna.log
	grep '^FAIL Ant.b_Metal1: ratio 461.5 against 200' $(G)/cases/antenna.log

# the whole sign-off and the project's own checks on the final chip; every step runs, and the
# target fails if any of them failed
.PHONY: signoff
SIGNOFF_FLAGS ?= --record
signoff: $(B)/6_final.gds
	@status=0; start=$$(date +%s); \
	signoff run signoff/ibague_corr.toml $(SIGNOFF_FLAGS) -D flow=$(B) --out build/signoff/ibague_corr || status=1; \
	echo "signoff $$(( $$(date +%s) - start )) s" >> $(B)/logs/times.txt; \
	$(MAKE) scan-sim x-sim SIM_DB=$(B)/6_final.odb || status=1; \
	$(MAKE) power ir POWER_ODB=$(B)/6_final.odb || status=1; \
	$(MAKE) check-power-ratio POWER_ODB=$(B)/6_final.odb || status=1; \
	$(MAKE) power-gating POWER_ODB=$(B)/6_final.odb || status=1; \
	$(MAKE) power-classes POWER_ODB=$(B)/6_final.odb || status=1; \
	$(MAKE) clock-report CLOCK_ODB=$(B)/6_final.odb CLOCK_SPEF=$(B)/6_final.spef || status=1; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) check-routing-layers || status=1; \
	$(MAKE) check-wide-space || status=1; \
	$(MAKE) check-antennas-gds || status=1; \
	$(MAKE) views || status=1; \
	exit $$status
