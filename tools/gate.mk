# Gate-level checks of the slice and top netlists

THREADS ?= 4
PDK_ROOT ?= /opt/pdk
GATE_BUILD := build/gate
GATE_OUT ?= $(GATE_BUILD)
GATE_SEED ?= 1
GATE_TIME_LIMIT ?= 1800
GATE_ENV = GATE_THREADS=$(THREADS) GATE_SEED=$(GATE_SEED) GATE_TIME_LIMIT=$(GATE_TIME_LIMIT)

# Kit models for the simulator, and Liberty for the cells' pins and functions
GATE_KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
GATE_MODELS = $(GATE_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(GATE_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(GATE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(foreach macro,$(SRAM_MACROS),$(GATE_KIT)/sg13g2_sram/verilog/$(macro).v)
GATE_LIBERTY = $(addprefix --liberty ,$(LIBS_TYP))

# Netlists: the routed ones, else written from the placed databases. The top's follow its
# build folder (TOP_STAGES, set in flow/mfe_top/stages.mk).
TOP_STAGES ?= build/mfe_top
GATE_SLICE_FINAL ?= build/mfe_slice/final/mfe_slice.v
GATE_TOP_FINAL ?= $(TOP_STAGES)/final/mfe_top.v
GATE_SLICE_DB ?= build/mfe_slice/place/2_detail.odb
GATE_TOP_DB ?= $(TOP_STAGES)/place/mfe_top.odb
GATE_NETLISTS ?= $(GATE_BUILD)/netlists/mfe_slice.v $(GATE_BUILD)/netlists/mfe_top.v
GATE_WRITE_NETLISTS ?= yes

define gate_netlists
	@mkdir -p $(GATE_OUT)
	@$(if $(GATE_WRITE_NETLISTS),\
		tools/gate/netlists.sh mfe_slice $(GATE_SLICE_FINAL) $(GATE_SLICE_DB) $(GATE_BUILD)/netlists/mfe_slice.v $(PNR) \
		&& tools/gate/netlists.sh mfe_top $(GATE_TOP_FINAL) $(GATE_TOP_DB) $(GATE_BUILD)/netlists/mfe_top.v $(PNR) \
		|| { echo "$@: FAIL (no netlists)"; exit 1; },\
		echo "netlists: $(GATE_NETLISTS)")
endef

# $(call gate_files,list,bench files): simulator file list of a bench on the netlists
define gate_files
	@mkdir -p $(dir $(1))
	@printf '%s\n' +incdir+tests/gate $(GATE_MODELS) $(GATE_NETLISTS) tb/mfe_tb_pkg.sv tb/mfe_tb_tap.sv $(2) > $(1)
endef

.PHONY: gate-netlists check-slice-inputs sim-scan sim-xreset sim-powercycle sim-bist-tap gate-checks test-gate-checks

gate-netlists:
	$(gate_netlists)

# S2: slice inputs gated by the input enable, clocks from the clock gates
check-slice-inputs:
	$(gate_netlists)
	@python3 scripts/check_slice_inputs.py $(addprefix --netlist ,$(GATE_NETLISTS)) $(GATE_LIBERTY) \
		| tee $(GATE_OUT)/check_slice_inputs.log

# Every scan chain traced in the netlists, then shifted in simulation
sim-scan:
	$(gate_netlists)
	$(call gate_files,$(GATE_OUT)/scan/files.f,tests/gate/scan_tb.sv)
	@rm -f $(GATE_OUT)/scan/lengths.txt
	@python3 scripts/scan_chains.py $(addprefix --netlist ,$(GATE_NETLISTS)) $(GATE_LIBERTY) \
		--lengths $(GATE_OUT)/scan/lengths.txt | tee $(GATE_OUT)/scan/trace.log; \
	trace=$$?; \
	$(GATE_ENV) tools/gate/sim.sh "scan simulation" scan_tb $(GATE_OUT)/scan/files.f $(GATE_OUT)/scan/sim.log \
		+lengths=$(GATE_OUT)/scan/lengths.txt; \
	sim=$$?; \
	if [ $$trace -eq 0 ] && [ $$sim -eq 0 ]; then echo "sim-scan: PASS"; \
	else echo "sim-scan: FAIL (trace exit $$trace, simulation exit $$sim)"; exit 1; fi

# Reset from unknown state
sim-xreset:
	$(gate_netlists)
	$(call gate_files,$(GATE_OUT)/xreset/files.f,tests/gate/xreset_tb.sv)
	@$(GATE_ENV) tools/gate/sim.sh sim-xreset xreset_tb $(GATE_OUT)/xreset/files.f $(GATE_OUT)/xreset/sim.log

# R4, R7, S4: power cycles with the slices unknown while off. The top's flops start at
# zero, so that every unknown in the top comes from the slices (the FIFO and reply storage
# is never reset and is copied while empty). The cycles plan (R4 in a first window, a
# requested power-down, S4's dip) forces the slice flops unknown while off. The windows
# plan (R7 and R4, each in a matched window's last frame) streams four frames, which is
# only practical with the slice flops unforced and their reset checked at power-up, about
# forty times faster.
GATE_POWER_PLANS ?= cycles windows
GATE_POWER_FLOPS ?= force
GATE_WINDOW_FLOPS ?= check
GATE_VECTORS ?= tb/vectors/stepzero

sim-powercycle:
	$(gate_netlists)
	@status=0; \
	for plan in $(GATE_POWER_PLANS); do \
		flops=$(GATE_POWER_FLOPS); [ $$plan = cycles ] || flops=$(GATE_WINDOW_FLOPS); \
		out=$(GATE_OUT)/powercycle/$$plan; \
		mkdir -p $$out/probes; \
		echo "power cycles, $$plan: probes with the slice flops $$flops"; \
		if ! python3 scripts/gate_probes.py $(addprefix --netlist ,$(GATE_NETLISTS)) $(GATE_LIBERTY) \
			--flops $$flops --out $$out/probes; then \
			echo "power cycles, $$plan: FAIL (no probes)"; status=1; continue; \
		fi; \
		printf '%s\n' +incdir+tests/gate +incdir+$$out/probes $(GATE_MODELS) $(GATE_NETLISTS) \
			tb/mfe_tb_pkg.sv tb/mfe_tb_tap.sv tests/gate/powercycle_tb.sv > $$out/files.f; \
		$(GATE_ENV) tools/gate/sim.sh "power cycles, $$plan" powercycle_tb $$out/files.f $$out/sim.log \
			-initreg 0 +plan=$$plan +vectors=$(GATE_VECTORS) || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "sim-powercycle: PASS"; else echo "sim-powercycle: FAIL"; exit 1; fi

# R8: BIST through the TAP, clean and with one data-out bit stuck in each SRAM named by
# its fail bit
GATE_BIST_FAULTS ?= 1 17

sim-bist-tap:
	$(gate_netlists)
	$(call gate_files,$(GATE_OUT)/bist/files.f,tests/gate/bist_tb.sv)
	@status=0; \
	$(GATE_ENV) tools/gate/sim.sh "BIST without fault" bist_tb $(GATE_OUT)/bist/files.f $(GATE_OUT)/bist/clean.log \
		|| status=1; \
	for fault in $(GATE_BIST_FAULTS); do \
		$(GATE_ENV) tools/gate/sim.sh "BIST with fail bit $$fault stuck" bist_tb $(GATE_OUT)/bist/files.f \
			$(GATE_OUT)/bist/fault_$$fault.log +fault=$$fault || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "sim-bist-tap: PASS"; else echo "sim-bist-tap: FAIL"; exit 1; fi

# All five with their times
GATE_CHECKS := check-slice-inputs sim-scan sim-xreset sim-powercycle sim-bist-tap

gate-checks:
	$(gate_netlists)
	@mkdir -p $(GATE_OUT)/logs
	@failed=0; \
	for check in $(GATE_CHECKS); do \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$check GATE_WRITE_NETLISTS= > $(GATE_OUT)/logs/$$check.log 2>&1; \
		then verdict=PASS; else verdict=FAIL; failed=$$((failed + 1)); fi; \
		echo "$$check: $$verdict in $$(( $$(date +%s) - start )) s, log $(GATE_OUT)/logs/$$check.log"; \
	done; \
	echo "gate-checks: $$(( $(words $(GATE_CHECKS)) - failed )) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Each check must fail on its bad cases
test-gate-checks:
	$(gate_netlists)
	@MAKE="$(MAKE)" tests/cases/run_gate_cases.sh $(GATE_BUILD)/cases
