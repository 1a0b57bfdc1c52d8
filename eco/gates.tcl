# Gate-level change 1 on the 1.2 final netlist: a limit result carries grade 7

# The 1.2 netlist rebuilds exactly, so its net names hold. Bits 0 to 2 of the result queue's push
# data are _08861_, _08870_ and _08879_, each read by the head and spare entries of the queue.
# net5227 is high on the summary beat, and _34807_ is context_limit inverted. Each bit becomes
# push | (context_limit & !summary), built from NOR gates and inverters, which every spare
# cluster holds. net5227 is one of four equal copies of the summary select, and the only one
# besides net5221 wired on Metal3 and below, so routing it again leaves the upper layers alone.
set eco_registers {
    u_back.u_axis_out.m_axis_tdata[0]$_DFFE_PP_
    u_back.u_axis_out.m_axis_tdata[1]$_DFFE_PP_
    u_back.u_axis_out.m_axis_tdata[2]$_DFFE_PP_
    u_back.u_axis_out.spare_data[0]$_DFFE_PP_
    u_back.u_axis_out.spare_data[1]$_DFFE_PP_
    u_back.u_axis_out.spare_data[2]$_DFFE_PP_
}

# Gate, spare kind, input pins and nets, output net
set eco_gates {
    limit_force  nor2 {A _34807_ B net5227}            eco_limit_force
    grade_0_n    nor2 {A _08861_ B eco_limit_force}    eco_grade_0_n
    grade_0      inv  {A eco_grade_0_n}                eco_grade_0
    grade_1_n    nor2 {A _08870_ B eco_limit_force}    eco_grade_1_n
    grade_1      inv  {A eco_grade_1_n}                eco_grade_1
    grade_2_n    nor2 {A _08879_ B eco_limit_force}    eco_grade_2_n
    grade_2      inv  {A eco_grade_2_n}                eco_grade_2
}

# Every other load of the old net moves to the new one
set eco_moves {
    _08861_ eco_grade_0
    _08870_ eco_grade_1
    _08879_ eco_grade_2
}
