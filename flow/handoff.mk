# Hand-off views, written in one session a corner so that each view carries
# its own corner's delays.
include $(dir $(lastword $(MAKEFILE_LIST)))backend.mk

export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
