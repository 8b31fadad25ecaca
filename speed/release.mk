# Release 2.0 from committed files: both 1 GHz layouts with the cluster's
# bump list, which the abstract comparison reads, both 1 GHz configurations
# and every own check on the 1 GHz build. Every step runs,
# and any failure fails the whole.

signoff-core-1ghz: gds-core-1ghz views-core-1ghz speed-sources
	signoff run signoff/ncc_core_1ghz.toml $(SIGNOFF_OPTIONS)

signoff-cluster-1ghz: gds-cluster-1ghz speed-sources
	signoff run signoff/ncc_cluster_1ghz.toml $(SIGNOFF_OPTIONS)

SIGNOFF_1GHZ_STEPS := gds-core-1ghz views-core-1ghz gds-cluster-1ghz bumps-cluster-1ghz signoff-core-1ghz \
    signoff-cluster-1ghz own-checks-1ghz

signoff-1ghz:
	@failed=""; \
	for step in $(SIGNOFF_1GHZ_STEPS); do \
	    echo "== $$step $$(date -u +%H:%M:%S)"; \
	    $(MAKE) --no-print-directory -k $$step || failed="$$failed $$step"; \
	done; \
	echo "== signoff-1ghz $$(date -u +%H:%M:%S): $${failed:-no step} failed"; \
	test -z "$$failed"

.PHONY: signoff-core-1ghz signoff-cluster-1ghz signoff-1ghz

# the 2.0 RTL against the patched 1.2 sources, as one diff
speed-rtl-diff: eco2-sources
	@diff -ruN $(ECO2_RTL) rtl_1ghz | sed -E 's/^(---|\+\+\+) ([^\t]*)\t.*/\1 \2/' > $(SPEED)/rtl_2_0.diff; \
	    test $${PIPESTATUS[0]} -le 1
	@grep -c '^diff ' $(SPEED)/rtl_2_0.diff | sed 's/$$/ files differ/'

.PHONY: speed-rtl-diff
