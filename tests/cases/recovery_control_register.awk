# expect: is in a control unit (u_miss_ctrl)
# The AR valid register of the miss controller takes another threshold flavour.
$2 == "u_miss_ctrl.axi_arvalid$_SDFFE_PP0P_" && $3 ~ /_ASAP7_75t_/ {
    master = $3
    if (!sub(/_R$/, "_SL", master))
        sub(/_(L|SL)$/, "_R", master)
    sub($3, master)
}
{
    print
}
