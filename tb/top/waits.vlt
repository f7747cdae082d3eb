`verilator_config

// signals that the wait probe reads each fit_clk cycle
public_flat_rd -module "rich_top" -var "fit_clk"
public_flat_rd -module "rich_top" -var "seed_rst"
public_flat_rd -module "rich_top" -var "engine_data"
public_flat_rd -module "rich_top" -var "engine_valid"
public_flat_rd -module "rich_top" -var "engine_ready"
public_flat_rd -module "rich_top" -var "sub_data"
public_flat_rd -module "rich_top" -var "sub_valid"
public_flat_rd -module "rich_top" -var "sub_ready"
public_flat_rd -module "commit_fifo" -var "commit_in_rd"
public_flat_rd -module "commit_fifo" -var "rd_side_rst"
public_flat_rd -module "seed_array" -var "queue_write"
public_flat_rd -module "seed_array" -var "queue_data"
public_flat_rd -module "seed_array" -var "order_count"
public_flat_rd -module "seed_array" -var "core_idle"
public_flat_rd -module "seed_array" -var "credit_ready"

// primitive hand-over to port A, which reset_ages_in_flight times its stops by
public_flat_rd -module "rich_top" -var "sys_clk"
public_flat_rd -module "rich_top" -var "prim_valid"
public_flat_rd -module "rich_top" -var "prim_ready"
