*SPEF "IEEE 1481-1998"
*DESIGN "chip"
*DATE "case"
*VENDOR "sawfish-pa"
*PROGRAM "tests/cases/flat_chip"
*VERSION "1"
*DESIGN_FLOW "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*PORTS
a I
y O

*D_NET w1 0.005
*CONN
*I d0:y O
*I t0:i I
*CAP
1 w1:1 0.005
*RES
1 d0:y w1:1 50
2 w1:1 t0:i 50
*END
