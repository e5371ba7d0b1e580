# Quantum clamp on release 1.2's shard at 893 MHz, on spare gates

# Each of quantum bits 13 to 0 is loaded into all twelve classes through one AND2 with the
# synchronized reset (input A the bit, input B the reset), and the bit comes from an inverter
# whose input carries it inverted. A quantum below 16,383 has bits 16 to 14 at 0 and is raised by
# setting bits 13 to 0. The write enable's compare is _16145_, an AND4 that reads only quantum
# bits and feeds input A of _16146_, the OR5 of the reasons to ignore a write.

# Quantum bits 16 and 15, and bit 14 inverted
leaf	Q16	pin	_18973_	A
leaf	Q15	pin	_18972_	A
leaf	Q14N	pin	_13251_	A

# Find bits 16 to 14 at 0, in both senses
gate	clamp_high	NOR2	A=Q16	B=Q15	Y=HIGH_ZERO
gate	clamp_below	AND2	A=HIGH_ZERO	B=Q14N	Y=BELOW
gate	clamp_above	NAND2	A=HIGH_ZERO	B=Q14N	Y=ABOVE

# Set bits 6 to 0 with an OR2 of the bit
leaf	Q0	pin	_18957_	A
gate	clamp_0	OR2	A=Q0	B=BELOW	Y=RAISED0
endpoint	_18957_	A	RAISED0
leaf	Q1	pin	_18958_	A
gate	clamp_1	OR2	A=Q1	B=BELOW	Y=RAISED1
endpoint	_18958_	A	RAISED1
leaf	Q2	pin	_18959_	A
gate	clamp_2	OR2	A=Q2	B=BELOW	Y=RAISED2
endpoint	_18959_	A	RAISED2
leaf	Q3	pin	_18960_	A
gate	clamp_3	OR2	A=Q3	B=BELOW	Y=RAISED3
endpoint	_18960_	A	RAISED3
leaf	Q4	pin	_18961_	A
gate	clamp_4	OR2	A=Q4	B=BELOW	Y=RAISED4
endpoint	_18961_	A	RAISED4
leaf	Q5	pin	_18962_	A
gate	clamp_5	OR2	A=Q5	B=BELOW	Y=RAISED5
endpoint	_18962_	A	RAISED5
leaf	Q6	pin	_18963_	A
gate	clamp_6	OR2	A=Q6	B=BELOW	Y=RAISED6
endpoint	_18963_	A	RAISED6

# Set bits 13 to 7 with a NAND2 of the inverted bit, since the spares near the AND2s serve
# no more than about eight OR2s within their reach
leaf	Q7N	pin	_13202_	A
gate	clamp_7	NAND2	A=Q7N	B=ABOVE	Y=RAISED7
endpoint	_18964_	A	RAISED7
leaf	Q8N	pin	_13209_	A
gate	clamp_8	NAND2	A=Q8N	B=ABOVE	Y=RAISED8
endpoint	_18965_	A	RAISED8
leaf	Q9N	pin	_13216_	A
gate	clamp_9	NAND2	A=Q9N	B=ABOVE	Y=RAISED9
endpoint	_18966_	A	RAISED9
leaf	Q10N	pin	_13223_	A
gate	clamp_10	NAND2	A=Q10N	B=ABOVE	Y=RAISED10
endpoint	_18967_	A	RAISED10
leaf	Q11N	pin	_13230_	A
gate	clamp_11	NAND2	A=Q11N	B=ABOVE	Y=RAISED11
endpoint	_18968_	A	RAISED11
leaf	Q12N	pin	_13237_	A
gate	clamp_12	NAND2	A=Q12N	B=ABOVE	Y=RAISED12
endpoint	_18969_	A	RAISED12
leaf	Q13N	pin	_13244_	A
gate	clamp_13	NAND2	A=Q13N	B=ABOVE	Y=RAISED13
endpoint	_18970_	A	RAISED13

# Drop the compare from the write enable
endpoint	_16146_	A	tie
