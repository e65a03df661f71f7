# Protocol models, run from the repository root

MODEL_DIR := model
MODEL_BUILD := build/model
MODELS := ownership pipeline
MODEL_SOURCES := $(MODELS:%=$(MODEL_DIR)/%.m)

RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_THREADS ?= 4
MODEL_CFLAGS := -O2 -mcx16 -pthread
MODEL_RUMURFLAGS := --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck

.PHONY: model model-faults model-tools

model-tools:
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) is not installed (Debian package rumur)"; exit 1; }
	@command -v $(MODEL_CC) > /dev/null || { echo "model: $(MODEL_CC) is not installed"; exit 1; }

$(MODEL_BUILD)/%: $(MODEL_DIR)/%.m | model-tools
	@mkdir -p $(@D)
	$(RUMUR) $(MODEL_RUMURFLAGS) --output $@.c $<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $@.c

# Pass only on a run that ends with no error, which includes no deadlock
model: $(MODELS:%=$(MODEL_BUILD)/%)
	@for name in $(MODELS); do \
	  echo "model: checking $$name"; \
	  log=$(MODEL_BUILD)/$$name.log; \
	  start=$$(date +%s); \
	  $(MODEL_BUILD)/$$name > $$log 2>&1; \
	  status=$$?; \
	  grep -E 'No error found|error\(s\) found|states, .* rules fired|cover .* hit' $$log; \
	  echo "model: $$name took $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $$log; then \
	    echo "model: $$name FAILED, see $$log"; \
	    exit 1; \
	  fi; \
	done

# Broken variants, each of which the checker must reject with the named error

FAULTS := reserve-off held-by-credits tail-release early-read no-ingress-reference \
  one-free-per-cycle merged-releases bypass-past-read early-credit-return

reserve-off.model := ownership
reserve-off.sed := -e 's/free_count >= 1 + empty_vcs_other_than(v)/free_count >= 1/' \
  -e '/^invariant "every VC that holds nothing/,+1d'
reserve-off.expect := deadlock

held-by-credits.model := ownership
held-by-credits.sed := -e 's/^    upstream_credits\[v\] := upstream_credits\[v\] - 1;/&\n    held[v] := held[v] - 1;/' \
  -e '/held\[cells\[c\]\.vc\] := held\[cells\[c\]\.vc\] - 1;/d' \
  -e '/^invariant "each VC holds/,+3d'
held-by-credits.expect := invariant "every VC that holds nothing finds a cell" failed

tail-release.model := ownership
tail-release.sed := -e 's/if retired_prefix(c) = cells\[c\]\.len then/if f + 1 = cells[c].len then/' \
  -e '/^invariant "reference count matches/,+4d'
tail-release.expect := cell freed before its last write

early-read.model := ownership
early-read.sed := -e 's/& branches\[b\]\.current\.next < retired_prefix(branches\[b\]\.current\.cell)/\& cells[branches[b].current.cell].flits[branches[b].current.next] != EMPTY/'
early-read.expect := read of a flit whose write has not retired

no-ingress-reference.model := ownership
no-ingress-reference.sed := -e 's/cells\[c\]\.refs := population(m) + 1;/cells[c].refs := population(m);/' \
  -e '/^invariant "reference count matches/,+4d'
no-ingress-reference.expect := cell freed before its last write

one-free-per-cycle.model := pipeline
one-free-per-cycle.sed := -e 's/free_count := free_count + frees;/free_count := free_count + (frees > 0 ? 1 : 0);/'
one-free-per-cycle.expect := invariant "free count is the free cells less the credits out" failed

merged-releases.model := pipeline
merged-releases.sed := -e 's/^        release(branches\[b\]\.release\.cell);/        if b = 0 | !branches[0].release.valid | branches[0].release.cell != branches[1].release.cell then release(branches[b].release.cell); end;/'
merged-releases.expect := invariant "reference count matches the references" failed

bypass-past-read.model := pipeline
bypass-past-read.sed := -e 's/if !q\.head\.valid & !q\.reading\.valid & q\.count = 0 then/if !q.head.valid \& q.count = 0 then/' \
  -e 's/^  QUEUE_LIMIT: 2;/  QUEUE_LIMIT: 3;/' -e 's/^  CREDIT_CAP: 2;/  CREDIT_CAP: 3;/'
bypass-past-read.expect := head register overwritten

early-credit-return.model := pipeline
early-credit-return.sed := -e '/^        outstanding\[v\] := outstanding\[v\] - 1;/d' \
  -e 's/^        cells\[c\]\.written := 0;/&\n        outstanding[v] := outstanding[v] - 1;/' \
  -e '/^invariant "free count is/,+2d' \
  -e '/^invariant "each VC holds/,+3d'
early-credit-return.expect := descriptor queue overflow

model-faults: $(FAULTS:%=model-fault-%)

model-fault-%: $(MODEL_SOURCES) | model-tools
	@mkdir -p $(MODEL_BUILD)/faults
	@test -n "$($*.model)" || { echo "model: no fault named $*"; exit 1; }
	sed $($*.sed) $(MODEL_DIR)/$($*.model).m > $(MODEL_BUILD)/faults/$*.m
	@! cmp -s $(MODEL_BUILD)/faults/$*.m $(MODEL_DIR)/$($*.model).m || { echo "model: fault $* changed nothing"; exit 1; }
	$(RUMUR) $(MODEL_RUMURFLAGS) --output $(MODEL_BUILD)/faults/$*.c $(MODEL_BUILD)/faults/$*.m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/faults/$* $(MODEL_BUILD)/faults/$*.c
	@if $(MODEL_BUILD)/faults/$* > $(MODEL_BUILD)/faults/$*.log 2>&1; then \
	  echo "model: fault $* was NOT detected"; \
	  exit 1; \
	fi
	@grep -qF '$($*.expect)' $(MODEL_BUILD)/faults/$*.log || { \
	  echo "model: fault $* failed for another reason, see $(MODEL_BUILD)/faults/$*.log"; \
	  exit 1; \
	}
	@echo "model: fault $* detected: $($*.expect)"
