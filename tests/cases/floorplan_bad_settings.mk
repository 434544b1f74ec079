include $(PROJECT_ROOT)/flow/puffin_dts/config.mk

# Signal routing reaches the chip grid's layer, and the pclk chain is missing.
MAX_ROUTING_LAYER = TopMetal2
SCAN_CHAINS = clk 8 clk 9 clk 10 clk 11
