# Boundary paths under their own hold minimum on the timing ECO's second round (run E3), written by
# make level-figures (scripts/level_figures.py, hold_under.csv) with sign-off's parasitics of that database
mode,corner,startpoint,endpoint,boundary_pin,data_delay_ps,minimum_ps,shortfall_ps,flat_hold_slack_ps,unshared_ps
func,FF,u_wsum/u_accumulate.beam_q[19]$_SDFFCE_PN1P_/QN,m_beam_tdata[43]$_DFF_P_/D,m_beam_tdata[43]$_DFF_P_/D,51.0,54.2,3.2,10.7,324.3
func,FF,u_wsum/u_accumulate.beam_q[22]$_SDFFCE_PN1P_/QN,m_beam_tdata[46]$_DFF_P_/D,m_beam_tdata[46]$_DFF_P_/D,51.0,54.2,3.2,12.5,323.2
func,FF,u_wsum/u_accumulate.beam_q[20]$_SDFFCE_PN1P_/QN,m_beam_tdata[44]$_DFF_P_/D,m_beam_tdata[44]$_DFF_P_/D,51.1,54.2,3.1,11.7,323.7
func,FF,u_wsum/u_accumulate.beam_q[0]$_SDFFCE_PN1P_/QN,m_beam_tdata[24]$_DFF_P_/D,m_beam_tdata[24]$_DFF_P_/D,51.6,54.6,3.0,11.5,332.2
func,FF,u_wsum/u_accumulate.beam_q[3]$_SDFFCE_PN1P_/QN,m_beam_tdata[27]$_DFF_P_/D,m_beam_tdata[27]$_DFF_P_/D,52.0,54.7,2.7,11.2,333.0
func,FF,u_wsum/u_accumulate.beam_q[17]$_SDFFCE_PN1P_/QN,m_beam_tdata[41]$_DFF_P_/D,m_beam_tdata[41]$_DFF_P_/D,51.7,54.3,2.6,11.4,325.5
func,FF,u_wsum/u_accumulate.beam_q[18]$_SDFFCE_PN1P_/QN,m_beam_tdata[42]$_DFF_P_/D,m_beam_tdata[42]$_DFF_P_/D,51.8,54.2,2.4,11.3,325.0
func,FF,u_wsum/u_accumulate.beam_q[1]$_SDFFCE_PN1P_/QN,m_beam_tdata[25]$_DFF_P_/D,m_beam_tdata[25]$_DFF_P_/D,52.3,54.6,2.3,12.6,331.8
func,FF,u_wsum/u_accumulate.beam_q[6]$_SDFFCE_PN1P_/QN,m_beam_tdata[30]$_DFF_P_/D,m_beam_tdata[30]$_DFF_P_/D,52.4,54.5,2.1,12.4,329.9
func,FF,u_wsum/u_accumulate.beam_q[13]$_SDFFCE_PN1P_/QN,m_beam_tdata[37]$_DFF_P_/D,m_beam_tdata[37]$_DFF_P_/D,52.3,54.4,2.1,12.5,327.2
func,FF,u_wsum/u_accumulate.beam_i[22]$_SDFFCE_PN1P_/QN,m_beam_tdata[22]$_DFF_P_/D,m_beam_tdata[22]$_DFF_P_/D,52.7,54.6,1.9,12.5,332.7
func,FF,u_wsum/u_accumulate.beam_q[8]$_SDFFCE_PN1P_/QN,m_beam_tdata[32]$_DFF_P_/D,m_beam_tdata[32]$_DFF_P_/D,52.7,54.5,1.8,11.6,330.6
func,FF,u_wsum/u_accumulate.beam_q[11]$_SDFFCE_PN1P_/QN,m_beam_tdata[35]$_DFF_P_/D,m_beam_tdata[35]$_DFF_P_/D,53.4,54.6,1.2,10.0,331.3
func,FF,u_wsum/u_accumulate.beam_q[2]$_SDFFCE_PN1P_/QN,m_beam_tdata[26]$_DFF_P_/D,m_beam_tdata[26]$_DFF_P_/D,53.7,54.6,0.9,14.6,331.5
func,FF,u_wsum/u_accumulate.beam_q[12]$_SDFFCE_PN1P_/QN,m_beam_tdata[36]$_DFF_P_/D,m_beam_tdata[36]$_DFF_P_/D,53.8,54.6,0.8,9.6,332.0
func,FF,u_wsum/u_accumulate.beam_q[15]$_SDFFCE_PN1P_/QN,m_beam_tdata[39]$_DFF_P_/D,m_beam_tdata[39]$_DFF_P_/D,54.2,54.7,0.5,8.9,333.1
func,FF,u_wsum/u_accumulate.beam_i[23]$_SDFFCE_PN0P_/QN,m_beam_tdata[23]$_DFF_P_/D,m_beam_tdata[23]$_DFF_P_/D,54.2,54.6,0.4,14.2,332.8
func,FF,u_wsum/u_accumulate.beam_q[10]$_SDFFCE_PN1P_/QN,m_beam_tdata[34]$_DFF_P_/D,m_beam_tdata[34]$_DFF_P_/D,54.0,54.4,0.4,14.3,327.4
func,FF,u_wsum/u_accumulate.beam_q[14]$_SDFFCE_PN1P_/QN,m_beam_tdata[38]$_DFF_P_/D,m_beam_tdata[38]$_DFF_P_/D,54.4,54.6,0.2,9.2,332.4
func,FF,u_wsum/u_accumulate.beam_q[4]$_SDFFCE_PN1P_/QN,m_beam_tdata[28]$_DFF_P_/D,m_beam_tdata[28]$_DFF_P_/D,54.4,54.6,0.2,15.8,331.2
