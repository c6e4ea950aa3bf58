# Spare gates that ECO 1 (flow/16_spare_eco.tcl) wires, as its stage log of release 1.2 names them.
spare_eastb_0
spare_eastb_28
spare_eastb_1
spare_eastb_16
spare_eastb_2
spare_eastb_22
spare_eastb_17
spare_eastb_3
spare_eastb_23
spare_eastb_10
spare_eastb_11
spare_eastb_18
spare_eastb_19
spare_eastb_20
spare_eastb_21
spare_eastb_4
spare_eastb_12
spare_eastb_5
spare_eastb_24
spare_cx_0
spare_eastb_25
