# ----------------------------------------------------------------------------
# revision_2_1_stage.mk : the metal-revision stage set for release 2.1
# ----------------------------------------------------------------------------

# Release 2.1 is the metal revision of release 2.0 in work, so the stage
# reads its patch table (plan section 14.9) and routes its nets on Metal2 and
# Metal3, unless a caller names another table, as the revision trial does.
# The flow's rules take these names when they are read, so this file comes
# ahead of the flow's.
REV_ROOT           := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

ifeq ($(origin PATCH_SOURCE),undefined)
  PATCH_SOURCE       = $(REV_ROOT)/doc/plan.rst
  PATCH_SECTION      = 14.9
  PATCH_VARIANT      = base
  PATCH_OUT          = $(REV_ROOT)/build/rev_2_1/layout
  PATCH_ROUTE_LAYERS = $(REV_ROOT)/tools/eco_route_2_1.tcl
  PATCH_FROZEN       = $(REV_ROOT)/signoff/cm_chip_2_1.toml
endif
