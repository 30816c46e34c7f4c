# ============================================================================
# eco.mk : revision 1.3, a metal-only change of release 1.2
# ============================================================================

.PHONY: eco-rtl

ECO_DIR       = build/$(DESIGN_NAME)_eco
ECO_RTL_DIR   = $(ECO_DIR)/rtl
ECO_PATCH     = eco/reuse_off.patch
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(RTL_FILES))

# ============================================================================
# Patched RTL
# ============================================================================

# The frozen RTL is copied and patched, so that rtl/ stays that of release
# 1.2 and rebuilds its layout unchanged.
eco-rtl: $(ECO_RTL_DIR)/patched

$(ECO_RTL_DIR)/patched: $(RTL_FILES) $(ECO_PATCH)
	rm -rf $(ECO_RTL_DIR) && mkdir -p $(ECO_DIR)
	cp -r rtl $(ECO_RTL_DIR)
	patch -s -p1 -d $(ECO_DIR) < $(ECO_PATCH)
	touch $@

-include eco/test.mk
