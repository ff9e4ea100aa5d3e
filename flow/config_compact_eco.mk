# Release 1.5, a metal-only change on the final layout of release 1.4, which keeps every setting of 1.4.
include flow/config_compact.mk

# USED SPARES
# One word per signal pin of each spare cell that the change connects, INSTANCE/PIN:NET with the net named as
# in the DEF less its escapes. A spare flip-flop's CLK is not listed, because it stays on its tree net.
export SPARE_USED = spare_01_14_dff/D:access_next_n spare_01_14_dff/SI:_010040_ spare_01_14_dff/SE:scan_en_tree_0_218 spare_01_14_dff/QN:access_error \
  spare_01_14_nand2_0/A:_015143_ spare_01_14_nand2_0/B:access_error spare_01_14_nand2_0/Y:access_decode_flag_n \
  spare_01_14_nor2_0/A:net1201 spare_01_14_nor2_0/B:access_decode_flag_n spare_01_14_nor2_0/Y:access_status_clear \
  spare_01_14_nor2_1/A:net4864 spare_01_14_nor2_1/B:access_status_clear spare_01_14_nor2_1/Y:access_keep \
  spare_01_14_aoi22/A1:net14 spare_01_14_aoi22/A2:_010179_ spare_01_14_aoi22/B1:access_error spare_01_14_aoi22/B2:access_keep spare_01_14_aoi22/Y:access_next_n \
  spare_01_14_xor2/A:_015176_ spare_01_14_xor2/B:access_status_clear spare_01_14_xor2/Y:access_hrdata_4

# The change takes the only AOI22, XOR2 and flip-flop and both NOR2 of cluster 01_14, so the sites at the
# north-west corner of the core lie farther from an unused spare of those types than in 1.4. The check holds
# them to the figures of the change, so that any further loss of a spare shows.
export SPARE_MAX_DISTANCE = 25
