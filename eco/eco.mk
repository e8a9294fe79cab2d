# ECOs on the frozen release
# Each ECO is a set of patches under eco/NAME. Its source target copies the
# release's sources into $(BUILD)/eco/NAME/src, from scratch on every run,
# and applies the patches there with patch -p1, so that the committed
# sources stay as released.

ECO_SRC_COPY = rtl tb model models tests doc design.json

# Counters cleared by a BLOCK_STATUS snapshot. The rtl and interface patches
# must exist; tb and model are applied when they exist; any other patch in
# the folder follows in name order.
ECO_STATUS_CLEAR_DIR = eco/status_clear
ECO_STATUS_CLEAR_SRC = $(BUILD)/eco/status_clear/src
ECO_STATUS_CLEAR_ORDER = $(foreach name,rtl interface tb model,$(ECO_STATUS_CLEAR_DIR)/$(name).patch)
ECO_STATUS_CLEAR_PATCHES = $(ECO_STATUS_CLEAR_ORDER) \
  $(sort $(filter-out $(ECO_STATUS_CLEAR_ORDER),$(wildcard $(ECO_STATUS_CLEAR_DIR)/*.patch)))

# The copy is made again whenever a patch or a copied source changes.
ECO_STATUS_CLEAR_APPLIED = $(ECO_STATUS_CLEAR_SRC)/.applied
ECO_SRC_FILES := $(shell find $(ECO_SRC_COPY) -type f 2>/dev/null)

.PHONY: eco-status-clear-src
eco-status-clear-src: $(ECO_STATUS_CLEAR_APPLIED)

$(ECO_STATUS_CLEAR_APPLIED): $(ECO_STATUS_CLEAR_PATCHES) $(ECO_SRC_FILES) eco/eco.mk
	rm -rf $(ECO_STATUS_CLEAR_SRC)
	mkdir -p $(ECO_STATUS_CLEAR_SRC)
	cp -R $(ECO_SRC_COPY) $(ECO_STATUS_CLEAR_SRC)/
	for file in $(ECO_STATUS_CLEAR_PATCHES); do \
	  if [ ! -f $$file ]; then \
	    case $${file##*/} in \
	      tb.patch|model.patch) echo "eco-status-clear-src: no $$file, skipped"; continue;; \
	      *) echo "eco-status-clear-src: $$file is missing" >&2; exit 1;; \
	    esac; \
	  fi; \
	  echo "eco-status-clear-src: applying $$file"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_STATUS_CLEAR_SRC) -i $(CURDIR)/$$file; \
	done
	touch $@
	@echo "eco-status-clear-src: patched sources in $(ECO_STATUS_CLEAR_SRC)"

# Crossing skew of the status request, outside sign-off
# The bench's loads toggled after a release run alone at 32 lanes, once with
# the request's synchronizer one clk edge behind the kind's and once the other
# way round. The skew forces nets inside the RTL by name, so sign-off, which
# runs the same bench on gate-level netlists, never sets its defines.
ECO_SC_SKEW_WORK = $(SIM_WORK)/eco_status_clear_skew
ECO_SC_SKEW_DEFINE_request = FB_TB_REQUEST_LATE
ECO_SC_SKEW_DEFINE_kind = FB_TB_KIND_LATE
ECO_SC_SKEW_FILES = $(addprefix $(ECO_STATUS_CLEAR_SRC)/,$(DESIGN_FILES)) \
  $(filter-out tests/xcheck/%,$(shell cat tests/xcheck/files.f)) $(ECO_STATUS_CLEAR_SRC)/tb/fb_tb.sv
ECO_SC_SKEW_ARGS = +lanes=32 +test=release_skew +period_ns=8 +cases=$(ECO_STATUS_CLEAR_SRC)/tests/cases/

.PHONY: eco-status-clear-skew eco-status-clear-skew-request eco-status-clear-skew-kind

# Run both even when the first fails, then show their counts
eco-status-clear-skew:
	status=0; $(MAKE) --no-print-directory --keep-going eco-status-clear-skew-request eco-status-clear-skew-kind || status=$$?; \
	grep -H "53 trials\|skewed as set\|^BENCH" $(ECO_SC_SKEW_WORK)/*/sim.log || true; exit $$status

eco-status-clear-skew-request eco-status-clear-skew-kind: eco-status-clear-skew-%: $(ECO_STATUS_CLEAR_APPLIED)
	grep -q "localparam int LANES = 32;" $(ECO_STATUS_CLEAR_SRC)/rtl/fb_pkg.sv
	@echo "Status clear ECO bench, +test=release_skew at 32 lanes with $(ECO_SC_SKEW_DEFINE_$*) ($* one clk edge late)"
	$(call sim-run,fb_tb,$(ECO_SC_SKEW_WORK)/$*,$(call sim-define,$(ECO_SC_SKEW_DEFINE_$*)) $(ECO_SC_SKEW_FILES) $(ECO_SC_SKEW_ARGS),BENCH PASS)

# Layout ECO on the release's routed top
# Synthesis of the patched top with the release's script and settings, the
# changed cones found against the release's netlist, and four steps on a
# copy of the release's routed database: the patch, the new cells' placement,
# their clocks, resets and scan, and the route of the changed nets with
# their repair and fill. The partitions are the release's.
ECO_SC = $(BUILD)/eco/status_clear
ECO_SC_SYNTH = $(ECO_SC)/synth
ECO_SC_LAYOUT = $(ECO_SC)/layout
ECO_SC_VARIANT = status_clear
ECO_SC_RESULTS = $(TOP_WORK)/results/$(PLATFORM)/aurochs_fb/$(ECO_SC_VARIANT)
ECO_SC_RTL = $(patsubst rtl/%,$(ECO_STATUS_CLEAR_SRC)/rtl/%,$(SYNTH_RTL))
ECO_SC_SCRIPTS = $(addprefix $(ECO_STATUS_CLEAR_DIR)/,cones.py patch.tcl place.tcl hook.tcl route.tcl) tools/eco_hooks.tcl
ECO_SC_REGISTERS = u_test.snapshot_echo_delayed$$_DFF_PP1_ u_test.snapshot_request_delayed$$_DFF_PP0_ \
  u_test.snapshot_clears_delayed$$_DFF_PP0_ u_test.release_loaded$$_DFFE_PP0P_ \
  u_test.u_kind_sync.stage1$$_DFF_PP0_ u_test.u_kind_sync.stage2$$_DFF_PP0_ u_test.u_tap.snapshot_clears_counters$$_DFFE_PN0P_
ECO_SC_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_SLOW_LIBS) $(GATHER_ABSTRACT)/fb_gather_slow.lib

.PHONY: eco-status-clear eco-status-clear-synth

eco-status-clear-synth: $(ECO_SC_SYNTH)/synth.v

$(ECO_SC_SYNTH)/synth.v: $(ECO_STATUS_CLEAR_APPLIED) $(SDC_aurochs_fb) tools/synth.tcl
	@test -z "$(LANES)" || { echo "The ECO is built at the release's lane count; unset LANES"; exit 1; }
	@echo "Synthesizing the patched aurochs_fb into $(ECO_SC_SYNTH)"
	$(call synth-run,aurochs_fb,$(ECO_SC_SYNTH),$(ECO_SC_RTL))
	@echo "Cells of the patched aurochs_fb: $$(tools/count_cells.sh $(ECO_SC_SYNTH)/synth_cells.rpt fb_gather)"

# Changed cones against the release's routed netlist
$(ECO_SC)/cones/cones.tcl: $(SYNTH_DIR_aurochs_fb)/synth.v $(TOP_WORK)/final.def $(ECO_SC_SYNTH)/synth.v \
    $(ECO_STATUS_CLEAR_DIR)/cones.py $(GATHER_ABSTRACT)/fb_gather_slow.lib
	mkdir -p $(dir $@)
	python3 $(ECO_STATUS_CLEAR_DIR)/cones.py $(SYNTH_DIR_aurochs_fb)/synth.v $(TOP_WORK)/final.v $(ECO_SC_SYNTH)/synth.v $(dir $@) \
	  $(ECO_SC_LIBERTY) | tee $(dir $@)/cones.log

# The four layout steps, each a database of its own
eco-status-clear: $(ECO_SC)/final.def

$(ECO_SC)/final.def: $(TOP_WORK)/final.def $(ECO_SC)/cones/cones.tcl $(ECO_SC_SCRIPTS)
	mkdir -p $(ECO_SC_LAYOUT) $(ECO_SC_RESULTS)
	@echo "Status clear ECO on $(TOP_ECO_RESULTS)/6_final.odb"
	$(call pnr-script,$(ECO_STATUS_CLEAR_DIR)/patch.tcl,$(ECO_SC_LAYOUT)/1_patch.log,\
	  ODB_IN=$(abspath $(TOP_ECO_RESULTS))/6_final.odb ODB_OUT=$(abspath $(ECO_SC_LAYOUT))/1_patch.odb \
	  CONES_TCL=$(abspath $(ECO_SC))/cones/cones.tcl TOUCHED_NETS=$(abspath $(ECO_SC_LAYOUT))/touched_nets.txt)
	grep "^ECO" $(ECO_SC_LAYOUT)/1_patch.log
	$(call pnr-script,$(ECO_STATUS_CLEAR_DIR)/place.tcl,$(ECO_SC_LAYOUT)/2_place.log,\
	  ODB_IN=$(abspath $(ECO_SC_LAYOUT))/1_patch.odb ODB_OUT=$(abspath $(ECO_SC_LAYOUT))/2_place.odb)
	grep "^ECO" $(ECO_SC_LAYOUT)/2_place.log
	$(call pnr-script,$(ECO_STATUS_CLEAR_DIR)/hook.tcl,$(ECO_SC_LAYOUT)/3_hook.log,\
	  ODB_IN=$(abspath $(ECO_SC_LAYOUT))/2_place.odb ODB_OUT=$(abspath $(ECO_SC_LAYOUT))/3_hook.odb \
	  ECO_REGISTERS='$(ECO_SC_REGISTERS)' TOUCHED_NETS=$(abspath $(ECO_SC_LAYOUT))/touched_nets.txt \
	  CHAIN_REPORT=$(abspath $(ECO_SC))/scan_chains.rpt)
	grep "^ECO" $(ECO_SC_LAYOUT)/3_hook.log
	$(call pnr-script,$(ECO_STATUS_CLEAR_DIR)/route.tcl,$(ECO_SC_LAYOUT)/4_route.log,\
	  NUM_CORES=$(NUM_CORES) PLATFORM_DIR=$(PLATFORM_DIR) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	  SLOW_LIB_FILES="$(TOP_ECO_LIBS_slow)" FAST_LIB_FILES="$(TOP_ECO_LIBS_fast)" FILL_CELLS="$(ECO_FILL_CELLS)" \
	  ECO_HOOKS=$(abspath tools/eco_hooks.tcl) ECO_REGISTERS='$(ECO_SC_REGISTERS)' \
	  ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_FILL_SHARE=$(ECO_FILL_SHARE) \
	  ODB_IN=$(abspath $(ECO_SC_LAYOUT))/3_hook.odb SDC_IN=$(abspath $(TOP_ECO_RESULTS))/6_final.sdc \
	  TOUCHED_NETS=$(abspath $(ECO_SC_LAYOUT))/touched_nets.txt DRC_OUT=$(abspath $(ECO_SC_LAYOUT))/route_drc.rpt \
	  ODB_OUT=$(abspath $(ECO_SC_RESULTS))/6_final.odb DEF_OUT=$(abspath $(ECO_SC_RESULTS))/6_final.def \
	  VERILOG_OUT=$(abspath $(ECO_SC_RESULTS))/6_final.v SDC_OUT=$(abspath $(ECO_SC_RESULTS))/6_final.sdc)
	grep "^ECO" $(ECO_SC_LAYOUT)/4_route.log
	mkdir -p $(TOP_WORK)/logs/$(PLATFORM)/aurochs_fb/$(ECO_SC_VARIANT) $(TOP_WORK)/objects/$(PLATFORM)/aurochs_fb/$(ECO_SC_VARIANT)
	rm -f $(ECO_SC_RESULTS)/6_final.gds $(ECO_SC_RESULTS)/6_1_merged.gds
	$(TOP_FLOW) FLOW_VARIANT=$(ECO_SC_VARIANT) do-gds
	cp $(ECO_SC_RESULTS)/6_final.gds $(ECO_SC)/final.gds
	cp $(ECO_SC_RESULTS)/6_final.v $(ECO_SC)/final.v
	cp $(ECO_SC_RESULTS)/6_final.def $@
	@echo "Status clear ECO layout in $@ and $(ECO_SC)/final.gds"

# Parasitics of the ECO's top at each corner, extracted as the release's are
# The checks below time the ECO through the release's rules with the top's
# folder pointed here, and those rules then make these files.
ifneq ($(abspath $(TIMING_SPEF_DIR_aurochs_fb)),$(abspath $(ECO_SC)))
$(foreach corner,$(TIMING_SPEF_CORNERS),$(eval \
$(ECO_SC)/final_$(corner).spef: $(ECO_SC)/final.def flow/common/write_spef.tcl ; \
	mkdir -p $(ECO_SC)/logs && \
	$(call extract-script,flow/common/write_spef.tcl,$(ECO_SC)/logs/spef_$(corner).log,\
	  DEF_FILE=$(abspath $(ECO_SC))/final.def LEF_FILES="$(abspath $(TIMING_LEFS_aurochs_fb))" \
	  SPEF_FILE=$(abspath $(ECO_SC))/final_$(corner).spef C_SCALE=$(TIMING_C_SCALE_$(corner)) \
	  CORNER=$(corner) THREADS=$(TIMING_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  PARASITICS=extracted LIB_FILES="$(TIMING_LIBS_$(corner))")))
endif

# Abstract of the ECO's top, one corner a session
ECO_SC_ABSTRACT = $(ECO_SC)/abstract
ECO_SC_ABSTRACT_VARS = DESIGN_NAME=aurochs_fb PLATFORM_DIR=$(PLATFORM_DIR) \
  ODB_FILE=$(abspath $(ECO_SC_RESULTS))/6_final.odb SDC_FILE=$(abspath $(ECO_SC_ABSTRACT))/aurochs_fb.sdc

$(ECO_SC_ABSTRACT)/aurochs_fb.sdc: $(ECO_SC)/final.def
	mkdir -p $(dir $@)
	grep -v '^set_driving_cell' $(ECO_SC_RESULTS)/6_final.sdc > $@

$(ECO_SC_ABSTRACT)/aurochs_fb_slow.lib $(ECO_SC_ABSTRACT)/aurochs_fb.lef &: $(ECO_SC)/final.def $(ECO_SC_ABSTRACT)/aurochs_fb.sdc \
    flow/common/abstract.tcl $(ECO_SC)/final_slow.spef
	$(call pnr-script,flow/common/abstract.tcl,$(ECO_SC_ABSTRACT)/slow.log,\
	  $(ECO_SC_ABSTRACT_VARS) SPEF_FILE=$(abspath $(ECO_SC))/final_slow.spef CORNER=slow LIB_FILES="$(TOP_CORNER_LIBS_slow)" \
	  LIB_OUT=$(abspath $(ECO_SC_ABSTRACT))/aurochs_fb_slow.lib LEF_OUT=$(abspath $(ECO_SC_ABSTRACT))/aurochs_fb.lef \
	  ABSTRACT_PIN_LAYER=Metal2 ABSTRACT_CLOSED_LAYERS="")

$(ECO_SC_ABSTRACT)/aurochs_fb_%.lib: $(ECO_SC)/final.def $(ECO_SC_ABSTRACT)/aurochs_fb.sdc flow/common/abstract.tcl $(ECO_SC)/final_%.spef
	$(call pnr-script,flow/common/abstract.tcl,$(ECO_SC_ABSTRACT)/$*.log,\
	  $(ECO_SC_ABSTRACT_VARS) SPEF_FILE=$(abspath $(ECO_SC))/final_$*.spef CORNER=$* LIB_FILES="$(TOP_CORNER_LIBS_$*)" \
	  LIB_OUT=$(abspath $@))

# Hand-off views of the ECO
# The folder holds the release's partition views, as make handoff collects
# them, and the ECO's top, with one manifest, so that it is read as the
# release's folder is.
ECO_SC_HANDOFF = $(ECO_SC)/handoff
ECO_SC_LOG = $(ECO_SC_LAYOUT)/4_route.log
ECO_SC_VIEWS = \
  aurochs_fb/aurochs_fb.odb,$(ECO_SC_RESULTS)/6_final.odb,eco-status-clear,route,$(ECO_SC_LOG) \
  aurochs_fb/aurochs_fb.def,$(ECO_SC)/final.def,eco-status-clear,route,$(ECO_SC_LOG) \
  aurochs_fb/aurochs_fb.v,$(ECO_SC)/final.v,eco-status-clear,route,$(ECO_SC_LOG) \
  aurochs_fb/aurochs_fb.gds,$(ECO_SC)/final.gds,eco-status-clear,gds,$(TOP_WORK)/logs/$(PLATFORM)/aurochs_fb/$(ECO_SC_VARIANT)/6_1_merge.log \
  aurochs_fb/aurochs_fb.lef,$(ECO_SC_ABSTRACT)/aurochs_fb.lef,eco-status-clear-handoff,abstract-slow,$(ECO_SC_ABSTRACT)/slow.log \
  $(foreach corner,$(HANDOFF_CORNERS),aurochs_fb/lib/aurochs_fb_$(corner).lib,$(ECO_SC_ABSTRACT)/aurochs_fb_$(corner).lib,eco-status-clear-handoff,abstract-$(corner),$(ECO_SC_ABSTRACT)/$(corner).log) \
  $(foreach corner,$(TIMING_CORNERS),aurochs_fb/spef/aurochs_fb_$(corner).spef,$(ECO_SC)/final_$(corner).spef,eco-status-clear-handoff,extraction-$(corner),$(ECO_SC)/logs/spef_$(corner).log) \
  $(foreach mode,$(HANDOFF_MODES),aurochs_fb/sdc/$(mode).sdc,constraints/aurochs_fb/$(mode).sdc,committed,-,-)

.PHONY: eco-status-clear-handoff eco-status-clear-checks eco-status-clear-signoff eco-status-clear-picture

# Picture of the strip's west half with the ECO's cells highlighted
eco-status-clear-picture: $(ECO_SC)/status_clear.png

$(ECO_SC)/status_clear.png: $(ECO_SC)/final.def $(ECO_STATUS_CLEAR_DIR)/picture.tcl
	DEF_FILE=$(abspath $<) IMAGE_FILE=$(abspath $@) IMAGE_AREA="150 550 2050 1450" ECO_REGISTERS='$(ECO_SC_REGISTERS)' \
	LEF_FILES="$(TOP_LEFS)" QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit $(ECO_STATUS_CLEAR_DIR)/picture.tcl \
	  > $(ECO_SC)/picture.log 2>&1 || { tail -20 $(ECO_SC)/picture.log; exit 1; }
	@echo "Picture in $@"

eco-status-clear-handoff: handoff $(ECO_SC_ABSTRACT)/aurochs_fb.lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(ECO_SC_ABSTRACT)/aurochs_fb_$(corner).lib) \
    $(foreach corner,$(TIMING_CORNERS),$(ECO_SC)/final_$(corner).spef)
	rm -rf $(ECO_SC_HANDOFF)
	mkdir -p $(ECO_SC_HANDOFF)
	cp -r $(HANDOFF)/fb_gather $(ECO_SC_HANDOFF)/fb_gather
	@python3 scripts/handoff_manifest.py $(ECO_SC_HANDOFF) $(ECO_SC_HANDOFF)/aurochs_fb/manifest.tsv $(ECO_SC_VIEWS)
	{ grep '^#' $(ECO_SC_HANDOFF)/aurochs_fb/manifest.tsv; grep '^file' $(ECO_SC_HANDOFF)/aurochs_fb/manifest.tsv; \
	  grep '^fb_gather/' $(HANDOFF)/manifest.tsv; \
	  grep -v '^#' $(ECO_SC_HANDOFF)/aurochs_fb/manifest.tsv | tail -n +2; } > $(ECO_SC_HANDOFF)/manifest.tsv
	rm $(ECO_SC_HANDOFF)/aurochs_fb/manifest.tsv
	@echo "Hand-off views of the status clear ECO in $(ECO_SC_HANDOFF), listed in $(ECO_SC_HANDOFF)/manifest.tsv"

# The project's own checks on the ECO's top
# Each runs as for the release, with the top's netlist, layout, parasitics,
# chain report and hand-off views taken from the ECO, in folders of its own.
ECO_SC_CHECK_VARS = TIMING_WORK=$(ECO_SC)/flat_timing TIMING_ODB_aurochs_fb=$(ECO_SC_RESULTS)/6_final.odb \
  TIMING_NETLIST_aurochs_fb=$(ECO_SC)/final.v TIMING_SPEF_DIR_aurochs_fb=$(ECO_SC) TIMING_DEF_aurochs_fb=$(ECO_SC)/final.def \
  TARGETS_WORK=$(ECO_SC)/targets TARGETS_DEF_aurochs_fb=$(ECO_SC)/final.def \
  TARGETS_ODB_aurochs_fb=$(ECO_SC_RESULTS)/6_final.odb TARGETS_SPEF_aurochs_fb=$(ECO_SC)/final_slow.spef \
  SIM_WORK=$(ECO_SC)/sim ROUTED_NETLIST_aurochs_fb=$(ECO_SC)/final.v SCAN_REPORT_aurochs_fb=$(ECO_SC)/scan_chains.rpt \
  HANDOFF=$(ECO_SC_HANDOFF) HANDOFF_CHECK=$(ECO_SC)/handoff_check HANDOFF_SIGNOFF=$(BUILD)/signoff/aurochs_fb-status_clear

eco-status-clear-checks: $(ECO_SC)/final.def $(foreach corner,$(TIMING_CORNERS),$(ECO_SC)/final_$(corner).spef)
	status=0; \
	$(MAKE) --no-print-directory xcheck-rtl XCHECK_RTL_DIR=$(ECO_STATUS_CLEAR_SRC)/rtl SIM_WORK=$(ECO_SC)/sim || status=1; \
	$(MAKE) --no-print-directory eco-status-clear-capture || status=1; \
	$(MAKE) --no-print-directory eco-status-clear-skew || status=1; \
	for check in targets flat-timing clock-report sim-routed handoff-check; do \
	  $(MAKE) --no-print-directory $(ECO_SC_CHECK_VARS) $$check || status=1; \
	done; \
	exit $$status

# Sign-off of the ECO and its own checks, after the release's
eco-status-clear-signoff: eco-status-clear-handoff
	status=0; \
	signoff run signoff/aurochs_fb-status_clear.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff/aurochs_fb-status_clear || status=1; \
	$(MAKE) --no-print-directory eco-status-clear-checks || status=1; \
	exit $$status
