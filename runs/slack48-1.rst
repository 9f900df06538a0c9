slack48-1
=========

The sign-off's slack check on the layout of ``cistus48-6``, to compare the
ports' slack with release 1.3: a worktree of ``02eaba4`` rebuilt the final DEF
of ``cistus48-6`` byte for byte (``41692e02...d79e``, 6 threads), then
``signoff run signoff/cistus48.toml --only slack``::

    figures: period_ns=0.714 setup_slack_ns=0.029207 hold_slack_ns=0.005548

the figures of ``signoff48-3``. Worst slack of each port group, mode
``func``, from the check's timing tables, against ``signoff48-4`` on
``cistus48-8`` (ps):

=====================  ======  ======  ======  ======
group, kind            SS 48-6 SS 48-8 FF 48-6 FF 48-8
=====================  ======  ======  ======  ======
correction out, setup  +106.2  +189.7  +221.5  +272.4
correction out, hold   +71.6   +69.5   +36.7   +32.7
cor_ready, setup       +62.3   +61.8   +195.0  +183.1
cor_ready, hold        +33.1   +27.4   +7.4    +7.8
syn_data, setup        +182.7  +167.2  +287.3  +275.4
syn_data, hold         +41.8   +36.8   +7.5    +5.9
syn_valid, hold        +42.8   +36.5   +9.3    +13.6
syn_ready, setup       +131.2  +169.8  +239.6  +271.3
scan_in, hold          +41.5   +25.7   +9.5    +6.3
=====================  ======  ======  ======  ======
