# Release 1.3: the settings of release 1.0, whose SRAM clock step also hangs each macro's clock gate
include flow/config.mk
