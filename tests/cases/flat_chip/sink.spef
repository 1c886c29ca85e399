*SPEF "IEEE 1481-1998"
*DESIGN "sink"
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

*D_NET a 0.03
*CONN
*P a I
*I u1:A I
*CAP
1 a:1 0.03
*RES
1 a a:1 300
2 a:1 u1:A 300
*END
