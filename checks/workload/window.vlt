`verilator_config
public -module "lmap_tb" -var "check_nco"
public -module "lmap_tb" -var "cycle"
