-y rtl
+libext+.sv
model/fakeram_256x128.v
tb/cells/ICGx2_ASAP7_75t_R.v
tb/scg_ref_pkg.sv
tb/scg_tb.sv
