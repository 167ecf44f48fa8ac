* Noise margins and holding resistance of ASAP7 receivers at the slow corner
.include /opt/pdk/asap7/models/ngspice/7nm_SS.pm
.temp 100
.param supply=0.63
VDD vdd 0 {supply}
VIN in 0 0

* INVERTERS OF ONE FIN SIZE (INVx1), THREE THRESHOLDS
Nrn out_rvt in 0 0 nmos_rvt l=20n nfin=3
Nrp out_rvt in vdd vdd pmos_rvt l=20n nfin=3
Nln out_lvt in 0 0 nmos_lvt l=20n nfin=3
Nlp out_lvt in vdd vdd pmos_lvt l=20n nfin=3
Nsn out_slvt in 0 0 nmos_slvt l=20n nfin=3
Nsp out_slvt in vdd vdd pmos_slvt l=20n nfin=3

* NOR2 AND NAND2, SLVT, ONE INPUT MOVING
Nop1 nor_mid in vdd vdd pmos_slvt l=20n nfin=2
Nop2 out_nor 0 nor_mid vdd pmos_slvt l=20n nfin=2
Non1 out_nor in 0 0 nmos_slvt l=20n nfin=2
Non2 out_nor 0 0 0 nmos_slvt l=20n nfin=2
Nap1 out_nand in vdd vdd pmos_slvt l=20n nfin=2
Nap2 out_nand vdd vdd vdd pmos_slvt l=20n nfin=2
Nan1 out_nand in nand_mid 0 nmos_slvt l=20n nfin=2
Nan2 nand_mid vdd 0 0 nmos_slvt l=20n nfin=2

* INVx1 RVT HOLDING ITS OUTPUT LOW AND HIGH
Nhn1 held_low vdd 0 0 nmos_rvt l=20n nfin=3
Nhp1 held_low vdd vdd vdd pmos_rvt l=20n nfin=3
Nhn2 held_high 0 0 0 nmos_rvt l=20n nfin=3
Nhp2 held_high 0 vdd vdd pmos_rvt l=20n nfin=3
IPUSH 0 held_low 0
IPULL held_high 0 0

.control
pre_osdi /opt/pdk/asap7/models/osdi/bsimcmg.osdi
dc VIN 0 0.63 0.001
let gain_rvt = deriv(v(out_rvt))
let gain_lvt = deriv(v(out_lvt))
let gain_slvt = deriv(v(out_slvt))
let gain_nor = deriv(v(out_nor))
let gain_nand = deriv(v(out_nand))
meas dc vil_inv_rvt when gain_rvt=-1 cross=1
meas dc vih_inv_rvt when gain_rvt=-1 cross=2
meas dc vil_inv_lvt when gain_lvt=-1 cross=1
meas dc vih_inv_lvt when gain_lvt=-1 cross=2
meas dc vil_inv_slvt when gain_slvt=-1 cross=1
meas dc vih_inv_slvt when gain_slvt=-1 cross=2
meas dc vil_nor2_slvt when gain_nor=-1 cross=1
meas dc vih_nor2_slvt when gain_nor=-1 cross=2
meas dc vil_nand2_slvt when gain_nand=-1 cross=1
meas dc vih_nand2_slvt when gain_nand=-1 cross=2
dc IPUSH 0 1u 1u
meas dc low_mv_at_1ua find v(held_low) at=1u
dc IPULL 0 1u 1u
meas dc high_v_at_1ua find v(held_high) at=1u
.endc
.end
