include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/config.mk

# Signals allowed up to TopMetal1
export MAX_ROUTING_LAYER = TopMetal1
