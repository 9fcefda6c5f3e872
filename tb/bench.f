+incdir+tb
tb/vc_tb_pkg.sv
