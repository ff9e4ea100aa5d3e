# RELEASE 1.5, ACCESS ERROR
# A metal-only change of release 1.4: release 1.3's sources with the access error patch on top, and a
# script on 1.4's final database.
AE_NAME  := $(TOP)_compact_eco
AE_ROOT  := $(BUILD)/$(AE_NAME)
AE_PATCH := eco/access_error.patch
