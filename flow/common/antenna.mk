# antenna values of an abstract LEF, read back into a fresh odb with the LEFs it needs and
# compared with the file, whose log must hold no warning
# $(call antenna_readback,LEF,SCRATCH,LOG,READ_LEFS)
define antenna_readback
	openroad -python -no_init -no_splash -threads 1 -exit scripts/antenna_lef_check.py $(1) $(2) --read $(4) > $(3) 2>&1 || \
	  { tail -5 $(3); exit 1; }
	! grep -i 'warning\|error' $(3)
endef
