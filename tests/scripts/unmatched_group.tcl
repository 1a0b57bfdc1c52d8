# Loop group whose start registers were renamed away
set path_groups {
    item7_loop
    {u_back.u_record.g_slice*.u_slice.read_data*}
    {u_back.u_record.u_rec*.u_macro/A_DIN*}
}
