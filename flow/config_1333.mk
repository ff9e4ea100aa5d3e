# Speed grade 1333: the settings of the 1.125 GHz block, with the changes below
include flow/config.mk
