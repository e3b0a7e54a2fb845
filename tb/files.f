tb/models/nqe_sram_report_pkg.sv
tb/models/fakeram_256x128.sv
tb/models/fakeram7_64x256.sv
tb/models/fakeram7_128x64.sv
tb/models/fakeregfile_128x64.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/nqe_tb_pkg.sv
tb/nqe_tb_hostmem.sv
tb/nqe_model.sv
tb/nqe_tb_scoreboard.sv
tb/nqe_tb_axi.sv
tb/nqe_tb_axi_check.sv
tb/nqe_tb_backend.sv
tb/nqe_tb_doorbell.sv
tb/nqe_tb_tests.sv
tb/nqe_tb.sv
