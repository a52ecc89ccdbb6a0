# Equivalence jobs

EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 1800
EQUIV_CONSTANTS ?= scan_en: 0

# The checker refuses a path through a symbolic link, and build/ is one, so
# every job runs in the real folder with its inputs one folder below
equiv_dir = $(shell realpath -m $(BUILD_DIR))/$(1)/equiv
EQUIV_LIBS = $(SLOW_LIBS)

# Job of one level: level, netlist, scan outputs, black boxes, parameters,
# RTL files, clocks, macro Liberty, box pins tied low in both designs
define equivalence
	@test -f $(2) || { echo "equivalence: no netlist $(2)"; exit 1; }
	rm -rf $(call equiv_dir,$(1)) && mkdir -p $(call equiv_dir,$(1))/in
	@echo "equivalence: reference of $(1) from the RTL, without $(3)"
	$(SYNTH_EXE) ref --top $(1) $(foreach lib,$(EQUIV_LIBS) $(8),--lib $(lib)) \
	  $(foreach box,$(4),--blackbox $(box)) $(foreach parameter,$(5),-G $(parameter)) \
	  $(foreach port,$(3),--remove-port $(port)) \
	  --findings $(call equiv_dir,$(1))/in/ref.findings -o $(call equiv_dir,$(1))/in/ref.v $(6) \
	  > $(call equiv_dir,$(1))/ref.log 2>&1 || { tail $(call equiv_dir,$(1))/ref.log; exit 1; }
	@echo "equivalence: netlist $(2) with the scan outputs made inner wires"
	sed -e '/^module $(1) (/,/);$$/{$(foreach port,$(3),/^    $(port),$$/d;)}' \
	  $(foreach port,$(3),-e 's/^ output \(\[[0-9:]*\] \)\{0,1\}$(port);$$/ wire \1$(port);/') \
	  $(foreach pin,$(9),$(call tie_low,$(pin))) $(2) > $(call equiv_dir,$(1))/in/net.v
	$(if $(9),sed -i $(foreach pin,$(9),$(call tie_low,$(pin))) $(call equiv_dir,$(1))/in/ref.v)
	cp -r $(BUILD_DIR)/$(1)/synth/stages $(call equiv_dir,$(1))/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS) $(8),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(7),'$(clock)'))]"; \
	  echo "control_rule: off"; \
	  echo "constants: {$(EQUIV_CONSTANTS)}"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; \
	} > $(call equiv_dir,$(1))/job.yaml
	@echo "equivalence: proving $(1), at most $(EQUIV_WALL_S) s on $(EQUIV_THREADS) threads"
	cd $(call equiv_dir,$(1)) && $(EQUIV_EXE) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h "Verdict" $(call equiv_dir,$(1))/run.log | sed 's/^.*\] //'; \
	  if [ $$status -ne 0 ]; then echo "equivalence: $(1) failed with exit $$status"; exit 1; fi
endef

# sed expression that ties one pin of every instance low
tie_low = -e "s/^\( *\.$(1)\)([^)]*)/\1(1'b0)/"

comma := ,
empty :=
space := $(empty) $(empty)
