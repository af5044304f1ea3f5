# Planted faults: each row of faults/table.tsv must be caught

.PHONY: faults-check
faults-check:
	BUILD=$(BUILD) bash $(ROOT)/faults/run.sh
