# Power census of a sign-off run, by default release 1.2's

POWER_CENSUS_SIGNOFF ?= build/signoff/mcr_eco2
POWER_CENSUS_LIMITS ?= signoff/mcr.limits.toml
POWER_CENSUS_OUT ?= build/power_census/release.rst
POWER_CENSUS_BROKEN = build/power_census/broken
POWER_CENSUS_DAMAGED = bank_slice[3].u_ram.u_macro

.PHONY: power-census power-census-fails

power-census:
	@mkdir -p $(dir $(POWER_CENSUS_OUT))
	python3 -B scripts/power_census.py $(POWER_CENSUS_SIGNOFF) $(POWER_CENSUS_LIMITS) > $(POWER_CENSUS_OUT).part
	@mv $(POWER_CENSUS_OUT).part $(POWER_CENSUS_OUT)
	@cat $(POWER_CENSUS_OUT)

# The copy has one macro's internal_w replaced by a word. The census must refuse it with that line's reason,
# not count the macro as zero.
power-census-fails:
	@rm -rf $(POWER_CENSUS_BROKEN) && mkdir -p $(POWER_CENSUS_BROKEN)/power $(POWER_CENSUS_BROKEN)/activity
	@cp $(POWER_CENSUS_SIGNOFF)/report.json $(POWER_CENSUS_BROKEN)/
	@cp $(POWER_CENSUS_SIGNOFF)/power/macro*.lib $(POWER_CENSUS_SIGNOFF)/power/clocks.log $(POWER_CENSUS_BROKEN)/power/
	@cp $(POWER_CENSUS_SIGNOFF)/activity/activity.tcl $(POWER_CENSUS_BROKEN)/activity/
	@awk -F '\t' -v OFS='\t' '$$1 == "$(POWER_CENSUS_DAMAGED)" { $$3 = "unknown"; damaged++ } { print } \
	  END { if (damaged != 1) { print "power-census-fails: $(POWER_CENSUS_DAMAGED) is not listed once" > "/dev/stderr"; exit 1 } }' \
	  $(POWER_CENSUS_SIGNOFF)/power/instances.tsv > $(POWER_CENSUS_BROKEN)/power/instances.tsv
	@python3 -B scripts/power_census.py $(POWER_CENSUS_BROKEN) $(POWER_CENSUS_LIMITS) \
	  > $(POWER_CENSUS_BROKEN)/census.rst 2> $(POWER_CENSUS_BROKEN)/census.err; status=$$?; \
	sed 's/^/  /' $(POWER_CENSUS_BROKEN)/census.err; \
	if [ $$status -ne 0 ] && grep -qx "power_census: .*/instances.tsv line [0-9]*: internal_w 'unknown' is not a number" \
	  $(POWER_CENSUS_BROKEN)/census.err; then \
	  echo "PASS power-census-fails: the census refuses the damaged instances.tsv"; \
	else \
	  echo "FAIL power-census-fails: the census gave exit $$status without the expected reason"; exit 1; \
	fi
