# Release 3.0 from committed files: both six-engine layouts with the
# cluster's bump list, both configurations and every own check on the
# six-engine build. Every step runs, and any failure fails the whole.

signoff-core-6e: gds-core-6e views-core-6e six-sources
	signoff run signoff/ncc_core_6e.toml $(SIGNOFF_OPTIONS)

signoff-cluster-6e: gds-cluster-6e signoff/ncc_cluster_6e_bumps.toml six-sources
	signoff run signoff/ncc_cluster_6e.toml $(SIGNOFF_OPTIONS)

SIGNOFF_6E_STEPS := gds-core-6e views-core-6e gds-cluster-6e bumps-cluster-6e signoff-core-6e signoff-cluster-6e \
    own-checks-6e

signoff-6e:
	@failed=""; \
	for step in $(SIGNOFF_6E_STEPS); do \
	    echo "== $$step $$(date -u +%H:%M:%S)"; \
	    $(MAKE) --no-print-directory -k $$step || failed="$$failed $$step"; \
	done; \
	echo "== signoff-6e $$(date -u +%H:%M:%S): $${failed:-no step} failed"; \
	test -z "$$failed"

.PHONY: signoff-core-6e signoff-cluster-6e signoff-6e
