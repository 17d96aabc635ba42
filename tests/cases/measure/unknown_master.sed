# A cell whose master no LEF holds
0,/DFFHQNx1_ASAP7_75t_L/s/DFFHQNx1_ASAP7_75t_L/DFFHQNx9_ASAP7_75t_L/
