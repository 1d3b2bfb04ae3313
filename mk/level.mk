# Levels of the build

# Outline: block (the 54% outline) or compact
OUTLINE ?= block
# Speed grade: standard (core_clk at 941 ps) or fast (833 ps, block outline only)
GRADE ?= standard
# Functional ECO on the block's routed database: empty for the base, or the name of a folder in eco/
ECO ?=

LEVEL := $(OUTLINE)-$(GRADE)$(if $(ECO),-$(ECO))
SIGNOFF_NAME_block-standard      := rop_blender
SIGNOFF_NAME_compact-standard    := rop_blender_compact
SIGNOFF_NAME_block-fast          := rop_blender_fast
# A later ECO adds its level here, as SIGNOFF_NAME_block-standard-NAME and LEVEL_SUFFIX_block-standard-NAME.
SIGNOFF_NAME := $(SIGNOFF_NAME_$(LEVEL))
ifeq ($(SIGNOFF_NAME),)
$(error no level for OUTLINE=$(OUTLINE) GRADE=$(GRADE) ECO=$(ECO): give OUTLINE=block or compact with GRADE=standard, OUTLINE=block with GRADE=fast)
endif
SIGNOFF_CONFIG := signoff/$(SIGNOFF_NAME).toml

# Build folders of the level
LEVEL_SUFFIX_block-standard   :=
LEVEL_SUFFIX_compact-standard := -compact
LEVEL_SUFFIX_block-fast       := -fast
LEVEL_SUFFIX := $(LEVEL_SUFFIX_$(LEVEL))

# Period of core_clk in the functional constraints
# Both outlines of the standard grade share one synthesis; the fast grade has its own at its own clock.
CORE_PERIOD_PS_standard := 941
CORE_PERIOD_PS_fast     := 833
export CORE_PERIOD_PS := $(CORE_PERIOD_PS_$(GRADE))
SYNTH_SUFFIX_standard :=
SYNTH_SUFFIX_fast     := -fast
SYNTH_DIR ?= build/flow$(if $(ECO),-$(ECO),$(SYNTH_SUFFIX_$(GRADE)))/synth

# Sources of an ECO level
# The block's sources stay as released. An ECO level reads a copy with the patches of eco/ECO applied,
# in the order below, and synthesizes that copy with the block's settings.
ECO_SRC := $(if $(ECO),build/$(ECO)/src)
# A metal-only ECO wires spare cells on the block's final database and has a build path of its own.
# It is listed here by its folder name. Revision C has none; release 1.6 builds metal-only ECO 2.
METAL_ECOS :=
ECO_METAL := $(filter $(METAL_ECOS),$(ECO))
# A patch that an ECO does not need is left out of its folder.
ECO_PATCHES := $(if $(ECO),$(foreach part,rtl model bench design,$(wildcard eco/$(ECO)/$(part).patch)))
SOURCE_PREFIX := $(if $(ECO),$(ECO_SRC)/)
