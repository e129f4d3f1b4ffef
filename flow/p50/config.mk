# Layout settings of the channel's 1080p50 grade, read after flow/config.mk

# Build the register tree from inverters and buffers of size 4 and up, with repeaters up to 240 um apart, as the
# 1080p60 grade does. With the common settings the tree reached its latest register 3.22 ns after the clock port
# at the slow corner, over the 3.0 ns limit, through chains of size-1 and size-2 inverters in the window's
# gated tree.
export CTS_ARGS = -sink_clustering_size 8 -distance_between_buffers 240 -max_skew 0.3 \
    -buf_list "sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16 sg13g2_buf_8 sg13g2_buf_16"
