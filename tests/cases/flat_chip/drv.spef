*SPEF "IEEE 1481-1998"
*DESIGN "drv"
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

*NAME_MAP
*1 n1
*2 y
*3 u1
*4 u2

*PORTS
a I
y O

*D_NET *1 0.001
*CONN
*I *3:Y O
*I *4:A I
*CAP
1 *1:1 0.001
*RES
1 *3:Y *1:1 10
2 *1:1 *4:A 10
*END

*D_NET *2 0.01
*CONN
*P y O
*I *4:Y O
*CAP
1 *2:1 0.004
2 *2:2 0.006
*RES
1 *4:Y *2:1 100
2 *2:1 *2:2 100
3 *2:2 y 100
*END
