# Release 1.5: reset crossings mended in the metal of release 1.4
# The change starts from release 1.4's final database as this Makefile
# rebuilds it, and only after that database matches the committed fingerprint.

ECO2_DIR ?= build/baguio_eco2
ECO2_SRC_DIR ?= build/eco2/src
ECO2_RTL = $(patsubst rtl/%,$(ECO2_SRC_DIR)/rtl/%,$(RTL_FILES))

.PHONY: eco2-sources

# Patched sources: release 1.4's patches, then the reset crossing patch
eco2-sources:
	@$(MAKE) --no-print-directory eco-sources ECO_SRC_DIR=$(ECO2_SRC_DIR) ECO_SRC_NEW=build/eco2/src.new \
	  ECO_SRC_PATCHES="eco/rtl.patch eco/model.patch eco2/rtl.patch"
