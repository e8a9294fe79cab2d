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

.PHONY: eco-status-clear-src
eco-status-clear-src:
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
	@echo "eco-status-clear-src: patched sources in $(ECO_STATUS_CLEAR_SRC)"
