# SPARE CHECK
# The used spares are the instances on the summary's spare lines. The list must hold as many names as the summary's
# own count of spares used, so that a line the rule cannot read fails it instead of shortening the list.
REV3_SPARES_DIR = $(REV3_DIR)/spares
REV3_SPARES_USED = $(REV3_SPARES_DIR)/used.txt
REV3_SPARES_REPORT = $(REV3_SPARES_DIR)/check_spares.txt

$(REV3_SPARES_USED): $(REV3_ECO_DIR)/summary.rpt
	mkdir -p $(@D)
	awk '$$1 != "spare" { next } NF != 4 || index($$3, "spare_" $$2 "_") != 1 { \
	    print "cannot read line " NR ": " $$0 > "/dev/stderr"; exit 1 } { print $$3 }' $< > $@
	test "$$(wc -l < $@)" -eq "$$(sed -n 's/^spares used \([0-9][0-9]*\),.*/\1/p' $<)"

.PHONY: rev3-check-spares
rev3-check-spares: $(REV3_FINAL_DIR)/final.def $(REV3_SPARES_USED)
	python3 scripts/check_spares.py $< --lef $(SC_LEF) $(ADDITIONAL_LEFS) --used $(REV3_SPARES_USED) \
	    > $(REV3_SPARES_REPORT); status=$$?; cat $(REV3_SPARES_REPORT); exit $$status
