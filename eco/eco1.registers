# Registers of ECO 1 whose next state the patch changes, with the reason
# (read by scripts/eco_cones.py)
u_update.block_peak[*]  new: largest |G| of the running block
u_update.grad_peak[*]  new: GRAD_PEAK, the peak of the last completed block
u_axi.data[*]  read data: GRAD_PEAK joins the register mux at 0x018
u_axi.error*  response: a read of 0x018 now ends OKAY
