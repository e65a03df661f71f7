# Width check of the 48 KB derivative by the linter, against release 1.2's warnings
# The design checks of the sign-off command give no width warnings, so this runs the linter itself.

WIDTH_CHECK_DIR = $(D48K_DIR)/width_check
WIDTH_CHECK_LINTER ?= $(VERILATOR)
WIDTH_CHECK_MODELS = $(wildcard models/*.v)
WIDTH_CHECK_NARROW = $(WIDTH_CHECK_DIR)/narrow
WIDTH_CHECK_FREE_COUNT = reg \[9:0\]  free_count;
WIDTH_CHECK_FREE_NARROW = reg [8:0]  free_count;

# $(call width_check_run,CANDIDATE_LIST,CANDIDATE_NAME,OUT) is the check of a copy at 12 banks against release 1.2
width_check_run = python3 -B scripts/width_check.py --linter "$(WIDTH_CHECK_LINTER)" --models $(WIDTH_CHECK_MODELS) \
  --reference $(ECO_RTL_LIST) --reference-banks 10 --reference-name release-1.2 \
  --candidate $(1) --candidate-banks 12 --candidate-name $(2) --out $(3)

.PHONY: width-check-48k width-check-48k-fails

width-check-48k: $(D48K_SOURCES) $(ECO_SOURCES)
	@$(call width_check_run,$(D48K_RTL_LIST),mcr-48k,$(WIDTH_CHECK_DIR)/derivative)

# The copy is the derivative's RTL with the one declaration changed; it must hold that declaration exactly once
# before and after. The check must end with its own verdict of new warnings (exit 1, not 2, which is no verdict),
# and name the narrowed register in mcr_admission.v among them.
width-check-48k-fails: $(D48K_SOURCES) $(ECO_SOURCES)
	@rm -rf $(WIDTH_CHECK_NARROW) && mkdir -p $(WIDTH_CHECK_NARROW)
	@cp -r $(D48K_SRC)/rtl $(WIDTH_CHECK_NARROW)/
	@[ "$$(grep -c '^  $(WIDTH_CHECK_FREE_COUNT)$$' $(WIDTH_CHECK_NARROW)/rtl/mcr_admission.v)" = 1 ] \
	  || { echo "width-check-48k-fails: mcr_admission.v does not declare the 10-bit free_count once"; exit 1; }
	@sed -i 's/^  $(WIDTH_CHECK_FREE_COUNT)$$/  $(WIDTH_CHECK_FREE_NARROW)/' $(WIDTH_CHECK_NARROW)/rtl/mcr_admission.v
	@[ "$$(grep -c -F '  $(WIDTH_CHECK_FREE_NARROW)' $(WIDTH_CHECK_NARROW)/rtl/mcr_admission.v)" = 1 ] \
	  || { echo "width-check-48k-fails: the copy's free_count was not narrowed"; exit 1; }
	@sed -e 's@^$(D48K_SRC)/rtl/@$(WIDTH_CHECK_NARROW)/rtl/@' $(D48K_RTL_LIST) > $(WIDTH_CHECK_NARROW)/rtl/mcr.f
	@diff -r -q -x mcr.f $(D48K_SRC)/rtl $(WIDTH_CHECK_NARROW)/rtl | sed 's/^/  copy: /'; true
	@out=$(WIDTH_CHECK_DIR)/narrow_check; \
	$(call width_check_run,$(WIDTH_CHECK_NARROW)/rtl/mcr.f,narrow-free-count,$$out) > $$out.log 2>&1; status=$$?; \
	sed 's/^/  /' $$out.log; \
	if [ $$status -eq 1 ] && grep -q "^  NEW at 12 banks: WIDTH[A-Z]* mcr_admission.v: .*'free_count'" $$out.log; then \
	  echo "PASS width-check-48k-fails: the check fails on the copy with a 9-bit free_count"; \
	else \
	  echo "FAIL width-check-48k-fails: the check gave exit $$status and did not fail on free_count"; exit 1; \
	fi
