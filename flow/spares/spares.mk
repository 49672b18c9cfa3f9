# Release 1.4: release 1.2 with spare cells for metal-only changes, by a
# scripted stage on release 1.2's filled database. Release 1.2's build is
# read, never written.

SPARES_DIR := build/spares
SPARES_COMMON = $(FLOW_COMMON) flow/spares/settings.tcl flow/spares/common.tcl

.PHONY: spares spares-gds

# Clusters, ties, leaves and chain hops, then the new nets and branches
# routed with every other wire held. Where the router leaves violations at
# spares, the placement is made again with those places free, up to three
# more times.
SPARES_INSERT = env FLOW_DIR=$(RECOVERY_DIR) SPARES_DIR=$(SPARES_DIR) SPARES_AVOID=$(SPARES_DIR)/route_avoid.txt \
  $(PNR_RUN) flow/spares/insert.tcl
SPARES_ROUTE = env SPARES_DIR=$(SPARES_DIR) ROUTE_DEF=$(SPARES_DIR)/14_insert.def \
  ROUTE_NETS=$(SPARES_DIR)/route_nets.txt ROUTE_BRANCHES=$(SPARES_DIR)/branch_nets.txt \
  ROUTE_OUT=$(SPARES_DIR)/15_route.def ROUTE_DRC=$(SPARES_DIR)/reports/15_route.drc.rpt \
  ROUTE_AVOID=$(SPARES_DIR)/route_avoid_new.txt ROUTE_WHOLE=$(SPARES_DIR)/route_whole.txt \
  $(PNR_RUN) flow/spares/route.tcl
SPARES_SPLICE = python3 flow/spares/splice.py --patched $(SPARES_DIR)/14_insert.def --routed $(SPARES_DIR)/15_route.def \
  --nets $(SPARES_DIR)/route_nets.txt --branches $(SPARES_DIR)/branch_nets.txt --whole $(SPARES_DIR)/route_whole.txt \
  --crowded $(SPARES_DIR)/route_crowded.txt --out $(SPARES_DIR)/15_spliced.def

$(SPARES_DIR)/stamps/15_route.hash: $(RECOVERY_DIR)/13_fill.odb $(RECOVERY_DIR)/12_route_repair.spef \
  $(RECOVERY_DIR)/scan_chains_ordered.txt
$(SPARES_DIR)/stamps/15_route.hash: HASH_INPUTS = flow/spares/insert.tcl flow/spares/route.tcl flow/spares/splice.py $(SPARES_COMMON) \
  $(RECOVERY_DIR)/13_fill.odb $(RECOVERY_DIR)/12_route_repair.spef $(RECOVERY_DIR)/scan_chains_ordered.txt
$(SPARES_DIR)/stamps/15_route.hash: HASH_VALUES = THREADS=$(THREADS) $(TOOL_VERSIONS)
$(SPARES_DIR)/15_route.def: $(SPARES_DIR)/stamps/15_route.hash
	@mkdir -p $(SPARES_DIR)/logs $(SPARES_DIR)/reports
	rm -f $(SPARES_DIR)/route_avoid.txt $(SPARES_DIR)/route_avoid_new.txt $(SPARES_DIR)/route_whole.txt
	@for attempt in 1 2 3 4; do \
	  echo "spares: placement and routing, try $$attempt"; \
	  rm -f $(SPARES_DIR)/route_whole.txt; touch $(SPARES_DIR)/route_whole.txt; \
	  $(SPARES_INSERT) > $(SPARES_DIR)/logs/14_insert.log 2>&1 || { tail -20 $(SPARES_DIR)/logs/14_insert.log; exit 1; }; \
	  for pass in 1 2 3; do \
	    if ! $(SPARES_ROUTE) > $(SPARES_DIR)/logs/15_route.log 2>&1; then \
	      if [ ! -s $(SPARES_DIR)/route_avoid_new.txt ]; then tail -20 $(SPARES_DIR)/logs/15_route.log; exit 1; fi; \
	      cat $(SPARES_DIR)/route_avoid_new.txt >> $(SPARES_DIR)/route_avoid.txt; rm $(SPARES_DIR)/route_avoid_new.txt; \
	      continue 2; \
	    fi; \
	    rm -f $(SPARES_DIR)/route_crowded.txt; \
	    if $(SPARES_SPLICE) > $(SPARES_DIR)/logs/15_splice.log 2>&1; then \
	      cat $(SPARES_DIR)/logs/15_splice.log; \
	      grep "^spares:" $(SPARES_DIR)/logs/14_insert.log $(SPARES_DIR)/logs/15_route.log | grep -v " leaf clknet" | tail -8; \
	      exit 0; \
	    fi; \
	    cat $(SPARES_DIR)/logs/15_splice.log; \
	    if [ ! -s $(SPARES_DIR)/route_crowded.txt ]; then exit 1; fi; \
	    cat $(SPARES_DIR)/route_crowded.txt >> $(SPARES_DIR)/route_whole.txt; \
	  done; \
	  echo "spares: branch vias still crowd held ones after three passes"; exit 1; \
	done; \
	echo "spares: routing violations at spares after four tries, see $(SPARES_DIR)/reports/15_route.drc.rpt"; exit 1

$(SPARES_DIR)/14_insert.def $(SPARES_DIR)/route_nets.txt $(SPARES_DIR)/branch_nets.txt $(SPARES_DIR)/scan_chains_final.txt \
  $(SPARES_DIR)/release_slacks.txt $(SPARES_DIR)/15_spliced.def: $(SPARES_DIR)/15_route.def

# Database, extraction and the losses against release 1.2
$(SPARES_DIR)/stamps/14_spares.hash: $(SPARES_DIR)/15_spliced.def
$(SPARES_DIR)/stamps/14_spares.hash: HASH_INPUTS = flow/spares/finish.tcl $(SPARES_COMMON) $(SPARES_DIR)/15_spliced.def \
  $(SPARES_DIR)/release_slacks.txt
$(SPARES_DIR)/stamps/14_spares.hash: HASH_VALUES = THREADS=$(THREADS) $(TOOL_VERSIONS)
$(SPARES_DIR)/14_spares.odb: private LOG_DIR = $(SPARES_DIR)/logs
$(SPARES_DIR)/14_spares.odb: $(SPARES_DIR)/stamps/14_spares.hash
	$(call logged,14_spares,env SPARES_DIR=$(SPARES_DIR) SPLICED_DEF=$(SPARES_DIR)/15_spliced.def \
	  $(PNR_RUN) flow/spares/finish.tcl)

$(SPARES_DIR)/14_spares.spef: $(SPARES_DIR)/14_spares.odb
$(SPARES_DIR)/final.def: $(SPARES_DIR)/14_spares.odb
	cp $(SPARES_DIR)/14_spares.def $@
	cp $(SPARES_DIR)/14_spares.v $(SPARES_DIR)/final.v

$(SPARES_DIR)/final.gds $(SPARES_DIR)/final.png: private LOG_DIR = $(SPARES_DIR)/logs

spares: $(SPARES_DIR)/final.def
spares-gds: $(SPARES_DIR)/final.gds $(SPARES_DIR)/final.png

# Endpoints by class of release 1.4 beside release 1.2, hold at FF in both
# modes and setup at SS, each under release 1.2's constraints
SPARES_CLASSES_DIR := build/spares_classes
.PHONY: spares-classes
spares-classes:
	$(call classes_run,$(SPARES_CLASSES_DIR)/1.2,$(RECOVERY_DIR)/12_route_repair.odb,$(RECOVERY_DIR)/12_route_repair.spef,$(SDC_FUNC),$(SDC_SHIFT),hold)
	$(call classes_run,$(SPARES_CLASSES_DIR)/1.4,$(SPARES_DIR)/14_spares.odb,$(SPARES_DIR)/14_spares.spef,$(SDC_FUNC),$(SDC_SHIFT),hold)
	$(call classes_run,$(SPARES_CLASSES_DIR)/1.2_setup,$(RECOVERY_DIR)/12_route_repair.odb,$(RECOVERY_DIR)/12_route_repair.spef,$(SDC_FUNC),$(SDC_SHIFT),setup)
	$(call classes_run,$(SPARES_CLASSES_DIR)/1.4_setup,$(SPARES_DIR)/14_spares.odb,$(SPARES_DIR)/14_spares.spef,$(SDC_FUNC),$(SDC_SHIFT),setup)
