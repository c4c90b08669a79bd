# Crossings that functional ECO 1 adds, shared by the ECO and by the derivatives built from its sources

# The out-of-gamut count's handshake between the pixel and APB domains
[[crossing]]
scheme = "synchroniser"
from = ["u_gamut_count.request_q", "u_gamut_count.acknowledge_q"]
stages = 3
gated_by = ["u_apb_reset_to_pix.sync_tail_q", "u_pix_reset_to_apb.sync_tail_q", "u_gamut_count.u_reset_sync.sync_tail_q"]
reason = "request and acknowledge toggles of the count's transfer, three stages, cleared synchronously while the other domain is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_gamut_count.held_q"]
to = ["u_gamut_count.value_q"]
reason = "held count of the last complete frame, unchanged from the request toggle to the acknowledge; the APB end copies it when its request synchronizer shows the toggle"
