# TOOL COMMANDS
GATESYN ?= gatesyn
POPPY ?= poppy
PNR ?= /usr/local/bin/laypnr
OPENROAD ?= openroad

# Clock tree settings of the router's own, passed to the layout flow
PNR_CTS_ARGS ?= -max_slew 35 -max_skew 40
PNR_CTS_HOOK ?= $(abspath tools/hooks/cts_repair_price.tcl)
PNR_ROUTE_HOOK ?= $(abspath tools/hooks/trunk_routing.tcl)
PNR_FLOW_VARS = PNR_CTS_ARGS="$(PNR_CTS_ARGS)" PNR_CTS_HOOK=$(PNR_CTS_HOOK) PNR_ROUTE_HOOK=$(PNR_ROUTE_HOOK)

# Four-state simulation, called with the top module's name and the sources. Kit cell
# models are read without their timing blocks.
FOUR_STATE_SIM ?= $(POPPY) sim --top
GATE_SIM_FLAGS ?= -nospecify
SYNTH_THREADS ?= 4
GRADE_DIR ?= build/grade

# SOURCES
RTL_FILES ?= rtl/npa_pkg.sv $(filter-out rtl/npa_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TB_FILES ?= $(sort $(wildcard tb/models/*.sv)) tb/npa_tb.sv
SIM_TEST ?= workload
SIM_SEED ?= 1

# LINT
# Lint reads no Liberty, so the kit cells that the wrappers instantiate are declared by their ports alone.
build/lint/kit_cells.sv:
	mkdir -p $(@D)
	printf '%s\n' \
	  'module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK); endmodule' \
	  'module fakeram7_256x32 (input clk, input ce_in, input we_in, input [7:0] addr_in, input [31:0] wd_in, output [31:0] rd_out); endmodule' \
	  'module fakeram_256x64 (input clk, input ce_in, input we_in, input [7:0] addr_in, input [63:0] wd_in, output [63:0] rd_out); endmodule' \
	  > $@

.PHONY: lint
lint: build/lint/kit_cells.sv
	$(GATESYN) lint --rules chip --empty-blackboxes --top npa_top --top npa_slice --ours $< $(RTL_FILES)

# SYNTHESIS
# The stamp holds the content of the RTL, this script and the level's SDC.
# A result whose content is unchanged keeps its date, so the layout is not redone for nothing.
build/synth/%/.done: $(STAMPS)/synth-%.sha $(GRADE_DIR)/grade.tcl
	rm -rf $(@D).new
	mkdir -p $(@D).new $(@D)
	$(GATESYN) tools/synth.tcl $* $(@D).new $(SYNTH_THREADS) $(GRADE_DIR) > $(@D).new/synth.log 2>&1 || (tail -20 $(@D).new/synth.log; exit 1)
	rm -rf $(@D)/stages
	mv $(@D).new/stages $(@D)/stages
	for file in $(@D).new/*; do cmp -s $$file $(@D)/$${file##*/} || cp $$file $(@D)/; done
	rm -rf $(@D).new
	cat $(@D)/cells.txt
	touch $@

build/synth/%/netlist.v: build/synth/%/.done ;

.PRECIOUS: build/synth/%/.done

.PHONY: synth-slice synth-top
synth-slice: build/synth/npa_slice/netlist.v
synth-top: build/synth/npa_top/netlist.v

# SIMULATION
# One test of the testbench in four states; the testbench names no time unit, and it ends
# with BENCH PASS or BENCH FAIL, which the simulator does not turn into its exit status.
.PHONY: sim
sim:
	mkdir -p build/sim
	$(POPPY) sim --timescale 1ns/1ps --top npa_tb --seed $(SIM_SEED) $(RTL_FILES) $(TB_FILES) +test=$(SIM_TEST) > build/sim/$(SIM_TEST).log 2>&1 || (tail -20 build/sim/$(SIM_TEST).log; exit 1)
	tail -5 build/sim/$(SIM_TEST).log
	grep -q '^BENCH PASS' build/sim/$(SIM_TEST).log
