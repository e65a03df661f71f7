# Release 1.1: the bank arbiter change as an ECO on the release 1.0 database.
# eco/rtl.patch and eco/tb.patch apply to a copy of rtl/ and tb/ under build/eco/src, which the ECO's synthesis,
# benches and sign-off read. Release 1.0's sources and flow stay as they are.

ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = eco/rtl.patch $(wildcard eco/tb.patch)
ECO_RTL_LIST = $(ECO_SRC)/rtl/mcr.f
ECO_SOURCES = $(ECO_SRC)/done

.PHONY: eco-src

eco-src: $(ECO_SOURCES)

$(ECO_SRC).inputs: content_check
	$(call content_stamp,$(RTL_LIST) $(RTL_FILES) $(wildcard tb/*.sv) $(ECO_PATCHES),patch -p1)

# The copy's file list names its own files, from the project's root
$(ECO_SOURCES): $(ECO_SRC).inputs
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch > $(ECO_DIR)/patch.log 2>&1 || { cat $(ECO_DIR)/patch.log; exit 1; }; \
	  echo "applied $$patch"; \
	done
	sed -e 's@^rtl/@$(ECO_SRC)/rtl/@' $(RTL_LIST) > $(ECO_RTL_LIST)
	@touch $@
